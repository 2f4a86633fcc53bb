import re
import sys


def stage_slacks(path):
    slacks = {}
    endpoint = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                endpoint = match.group(1)
                continue
            match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match and endpoint:
                slack = float(match.group(1))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
                endpoint = None
    if not slacks:
        sys.exit(f"no endpoint slacks in {path}")
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            endpoint = fields[5].rsplit("/", 1)[0] if "/" in fields[5] else fields[5]
            slack = float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"no setup slacks in {path}")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: correlation.py STAGE_REPORT SIGNOFF_STA_TSV COUNT")
    stage = stage_slacks(sys.argv[1])
    signoff = signoff_slacks(sys.argv[2])
    count = int(sys.argv[3])
    worst = sorted(stage, key=stage.get)[:count]
    print(f"{'endpoint':60s} {'stage':>8s} {'signoff':>8s} {'shift':>8s}")
    for endpoint in worst:
        if endpoint not in signoff:
            sys.exit(f"{endpoint} has no setup slack in {sys.argv[2]}")
        shift = signoff[endpoint] - stage[endpoint]
        print(f"{endpoint:60s} {stage[endpoint]:8.3f} {signoff[endpoint]:8.3f} {shift:+8.3f}")


main()
