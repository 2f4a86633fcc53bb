import os
import re
import sys
from collections import defaultdict

import odb

base_db = os.environ["BASE_DB"]
out_db = os.environ["OUT_DB"]
report_dir = os.environ["REPORT_DIR"]
liberty = os.environ["SLOW_LIB"]
fanout_limit = 8

db = odb.dbDatabase.create()
odb.read_db(db, base_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
log = open(os.path.join(report_dir, "revision1_netlist.txt"), "w")


def say(text):
    print(text)
    log.write(text + "\n")


def fail(text):
    say("ERROR " + text)
    log.close()
    sys.exit(1)


# cell functions from the liberty
functions = {}
library = open(liberty).read()
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', library):
    end = library.find("\n  cell (", cell.end())
    body = library[cell.end(): end if end > 0 else len(library)]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
        functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name} in the base database")
    return inst


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# truth tables over the register outputs that the new terms read
sources = {f"a{bit}": f"u_ring_head.request_addr\\[{bit}\\]" for bit in range(16)}
sources["req"] = "u_ring_head.request_pulse"
sources["rstn"] = "u_clock_reset_gen.core_reset_delay\\[2\\]"
sources["cv"] = "u_coincidence_resolver.command_valid_q"
sources["cc"] = "u_coincidence_resolver.count_event_q"
names = list(sources)
width = 1 << len(names)
full = (1 << width) - 1


def pattern(index):
    unit = ((1 << (1 << index)) - 1) << (1 << index)
    value = unit
    shift = 1 << (index + 1)
    while shift < width:
        value |= value << shift
        shift *= 2
    return value & full


variable = {name: pattern(index) for index, name in enumerate(names)}
values = {}
net_of = {}
for name, inst_name in sources.items():
    net = output_net(find_inst(inst_name))
    values[net.getId()] = variable[name]
    net_of[net.getId()] = net


def evaluate(expression, env):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(text, {}, env) & full


# forward evaluation through combinational cells whose inputs are all known
ready = list(values)
while ready:
    net = net_of[ready.pop()]
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master not in functions or inst.getName().startswith("spare_"):
            continue
        pins = {it.getMTerm().getName(): it.getNet() for it in inst.getITerms() if it.isInputSignal()}
        if any(pin_net is None or pin_net.getId() not in values for pin_net in pins.values()):
            continue
        out = output_net(inst)
        if out is None or out.getId() in values:
            continue
        env = {pin: values[pin_net.getId()] for pin, pin_net in pins.items()}
        pin_name = driver(out).getMTerm().getName()
        values[out.getId()] = evaluate(functions[master][pin_name], env)
        net_of[out.getId()] = out
        ready.append(out.getId())
say(f"truth tables: {len(values)} nets over {len(names)} register outputs")


def term(expression):
    return evaluate(expression, variable)


def candidates(function):
    return [net_of[net_id] for net_id, value in values.items() if value == function]


# spare cells
spares = defaultdict(list)
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_(\w+?)(_2)?$", inst.getName())
    if match and not inst.getMaster().getName().startswith("sg13g2_tie"):
        spares[inst.getMaster().getName()].append(inst)
used = set()


def take_spare(master, near):
    free = [inst for inst in spares[master] if inst.getName() not in used]
    if not free:
        fail(f"no free spare {master}")
    inst = min(free, key=lambda inst: distance(location(inst), near))
    used.add(inst.getName())
    return inst


def cluster(inst):
    return inst.getName().split("_")[1]


def take_in_cluster(master, number):
    for inst in spares[master]:
        if cluster(inst) == number and inst.getName() not in used:
            used.add(inst.getName())
            return inst
    return None


touched = set()
records = []


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                layers |= {box.getTechLayer().getName() for box in via.getBoxes()}
            else:
                layers.add(shape.shape.getTechLayer().getName())
    return layers


# a tapped net is routed again, so it must not reach the layers that the revision keeps
allowed_layers = set(os.environ.get("ECO_ALLOWED_LAYERS", "Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5").split())


def tap(function, label, near):
    # the net of this function nearest to the new load, below the fanout limit and on the allowed layers
    nets = [net for net in candidates(function) if len(loads(net)) < fanout_limit and wire_layers(net) <= allowed_layers]
    if not nets:
        fail(f"no net carries {label} below the fanout limit and on the allowed layers")

    def reach(net):
        return min(distance(location(it.getInst()), near) for it in net.getITerms())

    net = min(nets, key=reach)
    return net


def connect(inst, pin, net, label=""):
    # spares are kept dont_touch against the flow's repair steps
    inst.setDoNotTouch(False)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    records.append((inst.getName(), inst.getMaster().getName(), pin, net.getName(), label))


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    return net


def drive(inst, name):
    net = new_net(name)
    connect(inst, [m.getName() for m in inst.getMaster().getMTerms() if m.getIoType() == "OUTPUT"][0], net, "output")
    return net


def retarget(register, name):
    # the register's D pin leaves its old net, which the new term reads
    iterm = find_inst(register).findITerm("D")
    old = iterm.getNet()
    return old


say("")
say("event sequence number: commit_words[12:8] load EVENTS[4:0] on a commit out of reset")
anchors = [location(find_inst(f"u_record_emitter.commit_words\\[{8 + k}\\]")) for k in range(5)]
centre = (sum(a[0] for a in anchors) / 5, sum(a[1] for a in anchors) / 5)

load_gate = take_spare("sg13g2_nor2_1", centre)
here = location(load_gate)
connect(load_gate, "A", tap(term("~(cv & cc)"), "no commit", here), "no commit")
connect(load_gate, "B", tap(term("~rstn"), "core reset", here), "core reset")
load_net = drive(load_gate, "revision1_commit_load")

for k in range(5):
    register = find_inst(f"u_record_emitter.commit_words\\[{8 + k}\\]")
    d_pin = register.findITerm("D")
    old = d_pin.getNet()
    register.setDoNotTouch(False)
    count = output_net(find_inst(f"u_top_registers.events\\[{k}\\]"))
    if len(loads(count)) >= fanout_limit:
        fail(f"EVENTS[{k}] is at the fanout limit")
    near = location(register)
    mux = take_spare("sg13g2_mux2_1", near)
    pair = None
    pair_distance = None
    for a21oi in spares["sg13g2_a21oi_1"]:
        if a21oi.getName() in used:
            continue
        number = cluster(a21oi)
        if any(cluster(inv) == number and inv.getName() not in used for inv in spares["sg13g2_inv_1"]):
            reach = distance(location(a21oi), near)
            if pair_distance is None or reach < pair_distance:
                pair, pair_distance = a21oi, reach
    gate = pair if pair is not None and pair_distance < distance(location(mux), near) else mux

    if gate is pair:
        used.discard(mux.getName())
        used.add(pair.getName())
        inverter = take_in_cluster("sg13g2_inv_1", cluster(pair))
        connect(pair, "A1", load_net, "commit load")
        connect(pair, "A2", count, f"EVENTS[{k}]")
        connect(pair, "B1", old, f"commit_words[{8 + k}] rev0 D")
        low = drive(pair, f"revision1_sequence_n_{k}")
        connect(inverter, "A", low)
        d_pin.disconnect()
        new = drive(inverter, f"revision1_sequence_{k}")
        d_pin.connect(new)
    else:
        connect(mux, "S", load_net, "commit load")
        connect(mux, "A0", old, f"commit_words[{8 + k}] rev0 D")
        connect(mux, "A1", count, f"EVENTS[{k}]")
        d_pin.disconnect()
        new = drive(mux, f"revision1_sequence_{k}")
        d_pin.connect(new)
    records.append((register.getName(), register.getMaster().getName(), "D", new.getName(), "register"))
    touched.add(old.getName())

say("")
say("REVISION: rdata_q[0] sets on a request to 0x0015 out of reset")
register = find_inst("u_top_registers.rdata_q\\[0\\]")
d_pin = register.findITerm("D")
old = d_pin.getNet()
register.setDoNotTouch(False)
near = location(register)
select = take_spare("sg13g2_a21oi_1", near)
number = cluster(select)
inverter = take_in_cluster("sg13g2_inv_1", number)
upper_gate = take_in_cluster("sg13g2_nor2_1", number)
mux = take_in_cluster("sg13g2_mux2_1", number)
if inverter is None or upper_gate is None or mux is None:
    fail(f"cluster {number} lacks an inverter, nor2 or mux2")
here = location(select)
not_upper = "~(a4 & ~a5 & ~a6 & ~a7 & ~a8 & ~a9 & ~a10 & ~a11 & ~a12 & ~a13 & ~a14 & ~a15)"
connect(upper_gate, "A", tap(term(not_upper), "address[15:4] is not 0x001", here), "address[15:4] is not 0x001")
connect(upper_gate, "B", tap(term("~(a2 & ~a3)"), "address[3:2] is not 01", here), "address[3:2] is not 01")
upper = drive(upper_gate, "revision1_address_upper")

# A1 stays tied low, so the mux gives upper and not lower
connect(mux, "S", tap(term("~(a0 & ~a1)"), "address[1:0] is not 01", here), "address[1:0] is not 01")
connect(mux, "A0", upper, "address[15:2] is 0x005")
address = drive(mux, "revision1_address")
connect(select, "A1", address, "address is 0x0015")
connect(select, "A2", tap(term("req & rstn"), "request out of reset", here), "request out of reset")
connect(select, "B1", old, "rdata_q[0] rev0 D")
low = drive(select, "revision1_revision_n")
connect(inverter, "A", low)
d_pin.disconnect()
new = drive(inverter, "revision1_revision")
d_pin.connect(new)
records.append((register.getName(), register.getMaster().getName(), "D", new.getName(), "register"))
touched.add(old.getName())

for name in used:
    find_inst(name).setDoNotTouch(True)

say("")
say("connections")
for inst, master, pin, net, label in records:
    say(f"  {inst:45s} {master:18s} {pin:3s} {net:45s} {label}")
def served(inst):
    # the registers that a spare feeds, through other spares
    found = set()
    for iterm in loads(output_net(inst)):
        if iterm.getInst().getName() in used:
            found |= served(iterm.getInst())
        else:
            found.add(iterm.getInst())
    return found


say("")
say("spares used, with the register that each one feeds and the distance to it")
for name in sorted(used):
    inst = find_inst(name)
    x, y = location(inst)
    for register in sorted(served(inst), key=lambda register: register.getName()):
        reach = distance(location(inst), location(register))
        say(f"  {name:24s} {inst.getMaster().getName():16s} ({x:7.1f}, {y:7.1f})  {register.getName():36s} {reach:6.1f} um")
# The tie nets of every cluster used are routed again too: a held tie wire beside a freed pin leaves the
# router no legal access to it.
clusters = {cluster(find_inst(name)) for name in used}
for master in spares:
    for inst in spares[master]:
        if cluster(inst) not in clusters:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            source = driver(net) if net is not None and iterm.isInputSignal() else None
            if source is not None and source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                touched.add(net.getName())
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        fail(f"touched net {name} not found")
    if not wire_layers(net) <= allowed_layers:
        fail(f"touched net {name} is routed on {sorted(wire_layers(net) - allowed_layers)}, which the revision keeps")
with open(os.path.join(report_dir, "revision1_touched_nets.txt"), "w") as out:
    for name in sorted(touched):
        out.write(name + "\n")
say(f"touched nets: {len(touched)}")
odb.write_db(db, out_db)
log.close()
