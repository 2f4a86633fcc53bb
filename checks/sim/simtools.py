import hashlib
import os
import re
import shutil
import signal
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
CPUS = os.environ.get("SIM_CPUS", "12-13")
JOBS = str(sum(int(part.split("-")[-1]) - int(part.split("-")[0]) + 1 for part in CPUS.split(",")))


class CheckFailure(Exception):
    pass


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckFailure("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    if not os.path.isdir(kit):
        raise CheckFailure(f"no kit at {kit}")
    return kit


def kit_file(*parts):
    path = os.path.join(kit_root(), *parts)
    if not os.path.isfile(path):
        raise CheckFailure(f"missing kit file {path}")
    return path


def sram_models(macros):
    files = [kit_file("sg13g2_sram", "verilog", f"{macro}.v") for macro in sorted(macros)]
    if any("_1P_" in macro for macro in macros):
        files.append(kit_file("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in macro for macro in macros):
        files.append(kit_file("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def macros_in(netlists):
    found = set()
    for path in netlists:
        found |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(path).read(), re.M))
    return found


def run(command, log, timeout, env=None, pin=True):
    tool = command[0]
    if shutil.which(tool) is None:
        raise CheckFailure(f"{tool} not found")
    if pin and shutil.which("taskset"):
        command = ["taskset", "-c", CPUS] + command
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=full_env,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailure(f"{tool} timed out after {timeout} s, see {log}")
    if code != 0:
        raise CheckFailure(f"{tool} exited with {code}, see {log}")


def write_netlist(database, netlist, log):
    if not os.path.isfile(database):
        raise CheckFailure(f"missing database {database}")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "write_netlist.tcl")], log, 600,
        env={"DB": database, "NETLIST": netlist})
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckFailure(f"openroad wrote no netlist from {database}, see {log}")
    text = open(log).read()
    if re.search(r"^\[ERROR", text, re.M):
        raise CheckFailure(f"openroad reported an error writing {netlist}, see {log}")


def tie_delayed_pins(text, source):
    tied = 0

    def tie(match):
        nonlocal tied
        names = [name.strip() for name in match.group(1).split(",")]
        tied += len(names)
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)

    text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text)
    if tied == 0:
        raise CheckFailure(f"no delayed timing-check pins found in {source}")
    return text


def write_models(text, out_dir, name):
    os.makedirs(out_dir, exist_ok=True)
    path = os.path.join(out_dir, name)
    with open(path, "w") as output:
        output.write(text)
    return path


def verilator_cells(out_dir):
    # Verilator ignores specify blocks, so the delayed copies of D, CLK and the resets that the
    # kit's flops and clock gates read would stay undriven and no flop would ever load. Each is
    # tied to its pin in a copy of the models.
    source = kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    return write_models(tie_delayed_pins(open(source).read(), source), out_dir, "sg13g2_stdcell_verilator.v")


def verilator_pads(out_dir):
    # Verilator rejects a chip input port that drives an inout pad pin (ASSIGNIN), so a copy of
    # the pad models gives the input pad an input and the output pads an output.
    source = kit_file("sg13g2_io", "verilog", "sg13g2_io.v")
    text = open(source).read()
    changed = 0

    def direct(match):
        nonlocal changed
        name, body = match.group(1), match.group(2)
        if name == "sg13g2_IOPadIn":
            direction = "input"
        elif re.match(r"sg13g2_IOPadOut", name):
            direction = "output"
        else:
            return match.group(0)
        changed += 1
        body = re.sub(r"\binout\s+pad\s*;", f"{direction} pad;", body)
        return f"module {name}{body}endmodule"

    text = re.sub(r"module\s+(\w+)(.*?)endmodule", direct, text, flags=re.S)
    if changed == 0:
        raise CheckFailure(f"no input or output pad found in {source}")
    return write_models(text, out_dir, "sg13g2_io_verilator.v")


# PASS or FAIL from the failures that the body returns, and FAIL when it cannot run
def verdict(check, body, *args):
    try:
        failed = body(*args)
    except CheckFailure as error:
        print(f"FAIL {check}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {check}: {type(error).__name__}: {error}")
        return 1

    if failed:
        more = f" (and {len(failed) - 1} more)" if len(failed) > 1 else ""
        print(f"FAIL {check}: {failed[0]}{more}")
        return 1
    print(f"PASS {check}")
    return 0


def digest(files, words):
    hashed = hashlib.md5()
    for path in files:
        hashed.update(path.encode())
        hashed.update(open(path, "rb").read())
    hashed.update(" ".join(words).encode())
    return hashed.hexdigest()


def verilate(top, files, obj_dir, log, timeout):
    # reused while its sources, options and the tool are unchanged
    options = ["--binary", "--timing", "-j", JOBS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-CFLAGS", "-O1", f"-I{HERE}",
               "--top-module", top, "-Mdir", obj_dir, "-o", "sim"]
    if shutil.which("verilator") is None:
        raise CheckFailure("verilator not found")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60).stdout
    key = digest(files + [os.path.join(HERE, "scan_shift_engine.svh")], options + [version])
    stamp = os.path.join(obj_dir, "inputs.md5")
    binary = os.path.join(obj_dir, "sim")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return binary, False
    if os.path.isdir(obj_dir):
        shutil.rmtree(obj_dir)
    os.makedirs(obj_dir)
    run(["verilator", *options, *files], log, timeout)
    if not os.path.isfile(binary):
        raise CheckFailure(f"verilator built no binary, see {log}")
    with open(stamp, "w") as output:
        output.write(key)
    return binary, True
