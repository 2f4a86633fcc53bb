import os
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
input_path = os.environ["ECO_INPUT_DB"]
output_path = os.environ["ECO_OUTPUT_DB"]
reports = os.environ["ECO_REPORTS"]
bottom_layer, top_layer = os.environ.get("ECO_LAYERS", "Metal2-Metal4").split("-")
threads = os.environ.get("THREADS", "4")
check_only = os.environ.get("ECO_CHECK_ONLY", "0") == "1"
jumpers = os.environ.get("ECO_JUMPERS", "1") == "1"
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "64"))
antenna_margin = int(os.environ.get("ECO_ANTENNA_MARGIN", "20"))
input_top_layer = os.environ.get("ECO_INPUT_TOP", "")
os.makedirs(reports, exist_ok=True)
with open(os.environ["ECO_NETS"]) as file:
    touched = [line.split()[0] for line in file if line.split() and not line.startswith("#")]
touched_set = set(touched)
if len(touched_set) != len(touched):
    sys.exit("eco_route: the net list names a net twice")

Decoder = odb.dbWireDecoder
drc_report = f"{reports}/eco_route.drc.rpt"
summary = []


def log(line):
    print(line, flush=True)
    summary.append(line)


def phase(name):
    log(f"{name}: {time.time() - start:.1f} s")


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} result") != "0":
        sys.exit(f"eco_route: {command.split()[0]} failed: {design.evalTclString('set result')}")
    return design.evalTclString("set result")


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def wire_shapes(wire):
    """Each shape of a routed wire, path by path, as the path iterator gives it."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            yield path_shape.shape


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))


def special_wiring(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append((via.getName(), *box.getViaXY(), str(box.getWireShapeType())))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              str(box.getWireShapeType())))
    return tuple(boxes)


# The Python binding cannot return a patch's offsets from the decoder, so they are read from the wire's
# own codes: a rectangle code (14) is followed by three operands.
def patches(wire):
    offsets = []
    for i in range(wire.length()):
        if wire.getOpcode(i) & 0x1F == 14:
            offsets.append(tuple(wire.getData(j) for j in range(i, i + 4)))
    return iter(offsets)


# decoded wire with names for ids, to compare wires across databases
def wire_record(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = Decoder()
    decoder.begin(wire)
    rectangles = patches(wire)
    record = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return tuple(record)
        if opcode == Decoder.PATH:
            item = (decoder.getLayer().getName(), decoder.getWireType())
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            item = (decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType())
        elif opcode == Decoder.POINT:
            item = tuple(decoder.getPoint())
        elif opcode == Decoder.POINT_EXT:
            item = tuple(decoder.getPoint_ext())
        elif opcode == Decoder.TECH_VIA:
            item = (decoder.getTechVia().getName(),)
        elif opcode == Decoder.VIA:
            via = decoder.getVia()
            item = (via.getName(), tuple((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for box in via.getBoxes()))
        elif opcode == Decoder.RECT:
            item = next(rectangles)
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            item = (iterm.getInst().getName(), iterm.getMTerm().getName())
        elif opcode == Decoder.BTERM:
            item = (decoder.getBTerm().getName(),)
        elif opcode == Decoder.RULE:
            item = (decoder.getRule().getName(),)
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} not known")
        record.append((opcode, *item))


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def net_wiring(block):
    return {net.getName(): (raw_wire(net), special_wiring(net)) for net in block.getNets()}


def cells_and_pins(block):
    cells = {}
    for inst in block.getInsts():
        pins = tuple((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
                     for iterm in inst.getITerms())
        cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus(), pins)
    ports = {bterm.getName(): bterm.getNet().getName() if bterm.getNet() else None for bterm in block.getBTerms()}
    return cells, ports


tech = Tech()
design = Design(tech)
tcl(f"set_thread_count {threads}")
failures = []

if not check_only:
    design.readDb(input_path)
    block = design.getBlock()
    phase("read")

    for name in touched:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"eco_route: no net {name}")
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            sys.exit(f"eco_route: {name} is a special or supply net")

    # hold every other net as fixed special wiring
    #
    # The detailed router may rip up a regular wire beside a new route whatever its FIXED status or
    # dont_touch, so in this scratch database every untouched net becomes a special net with its wire
    # drawn as special boxes, which both routers take as fixed shapes of that net.
    held = 0
    held_shapes = 0
    top_level = block.getTech().findLayer(input_top_layer or top_layer).getRoutingLevel()
    for net in block.getNets():
        net.clearGuides()
        name = net.getName()
        wire = net.getWire()
        if name in touched_set:
            if wire is not None:
                # a touched net that reaches above the allowed layers would lose shapes there
                levels = set()
                for shape in wire_shapes(wire):
                    if shape.isVia():
                        via = shape.getTechVia() if shape.getTechVia() else shape.getVia()
                        levels |= {box.getTechLayer().getRoutingLevel() for box in via.getBoxes()}
                    else:
                        levels.add(shape.getTechLayer().getRoutingLevel())
                if max(levels, default=0) > top_level:
                    sys.exit(f"eco_route: touched net {name} is routed above {input_top_layer or top_layer} in the input")
                odb.dbWire_destroy(wire)
            continue
        if net.isSpecial():
            continue
        net.setSpecial()
        held += 1
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "FIXED")
        paths = 0
        shapes = 0
        for shape in wire_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1

        # patches are not shapes of the path iterator; each lies relative to the last point
        decoder = Decoder()
        decoder.begin(wire)
        rectangles = patches(wire)
        point = None
        while True:
            opcode = decoder.next()
            if opcode == Decoder.END_DECODE:
                break
            if opcode == Decoder.PATH:
                paths += 1
            elif opcode == Decoder.POINT:
                point = decoder.getPoint()
            elif opcode == Decoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == Decoder.RECT:
                x1, y1, x2, y2 = next(rectangles)
                odb.dbSBox_create(swire, decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2,
                                  point[1] + y2, "NONE")
                shapes += 1
            elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
                paths += 1
        # the router writes one shape to each path
        if shapes != paths:
            sys.exit(f"eco_route: {name} has {paths} paths but gave {shapes} shapes")
        odb.dbWire_destroy(wire)
        held_shapes += shapes
    log(f"nets held as special wiring: {held}, shapes {held_shapes}")
    phase("held")

    # route the touched nets alone, on the allowed layers
    tcl(f"set_routing_layers -signal {bottom_layer}-{top_layer} -clock {bottom_layer}-{top_layer}")
    tcl(f"global_route -allow_congestion -verbose -congestion_report_file {reports}/eco_route.congestion.rpt")
    phase("global route")

    # Antennas are repaired by jumpers to the layer above near the gate, never by a diode, since a diode is a
    # new base-layer cell. The jumper rewrites the global route, which the detailed router then follows.
    cells_before = len(block.getInsts())
    if jumpers:
        tcl(f"repair_antennas -jumper_only -iterations 3 -ratio_margin {antenna_margin}")
        if len(block.getInsts()) != cells_before:
            sys.exit("eco_route: antenna repair added cells")
        phase("antenna jumpers")

    # A spare pin that the release left open can lie under a held Metal2 wire of another net, so the detailed
    # router may also leave a pin by a short jog on the lowest layer. The layer check bounds every jog.
    pin_layer = block.getTech().findRoutingLayer(1).getName()
    tcl(f"set_routing_layers -signal {pin_layer}-{top_layer} -clock {pin_layer}-{top_layer}")

    # The router keeps the access points that the release's routing stored: finding them again on this
    # database stops the router with a segmentation fault when it writes them back.
    tcl(f"detailed_route -no_pin_access -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
    phase("detailed route")
    routed = {net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is not None}
    log(f"nets routed by the router: {len(routed)}")
    if routed - touched_set:
        failures.append(f"the router wired untouched nets: {sorted(routed - touched_set)[:5]}")

    # splice the new wires into the untouched input database
    result = read_database(input_path)
    result_block = result.getChip().getBlock()
    result_tech = result.getTech()
    mismatches = 0
    for name in touched:
        source = block.findNet(name)
        target = result_block.findNet(name)
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        if source.getWire() is None:
            continue
        wire = odb.dbWire_create(target)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}
        decoder = Decoder()
        decoder.begin(source.getWire())
        rectangles = patches(source.getWire())
        while True:
            opcode = decoder.next()
            if opcode == Decoder.END_DECODE:
                break
            if opcode == Decoder.PATH:
                encoder.newPath(result_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif opcode == Decoder.POINT:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
            elif opcode == Decoder.POINT_EXT:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
            elif opcode == Decoder.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(result_tech.findVia(decoder.getTechVia().getName()))
            elif opcode == Decoder.VIA:
                via = decoder.getVia()
                copy = result_block.findVia(via.getName())
                if copy is None:
                    copy = odb.dbVia_create(result_block, via.getName())
                    for box in via.getBoxes():
                        odb.dbBox_create(copy, result_tech.findLayer(box.getTechLayer().getName()),
                                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
                junctions[decoder.getJunctionId()] = encoder.addVia(copy)
            elif opcode == Decoder.RECT:
                encoder.addRect(*next(rectangles))
            else:
                sys.exit(f"eco_route: {name}: the router wrote wire opcode {opcode}, which is not copied")
        encoder.end()
        if wire_record(target) != wire_record(source):
            failures.append(f"{name}: the copied wire differs from the routed one")
            mismatches += 1
    odb.write_db(result, output_path)
    phase("written")
    log(f"wires copied: {len(touched)}, copies differing from the routed wire: {mismatches}")

# checks on the written database against the input
if check_only:
    design.readDb(output_path)
    block = design.getBlock()
before = read_database(input_path).getChip().getBlock()
after = read_database(output_path).getChip().getBlock()

if cells_and_pins(before) != cells_and_pins(after):
    failures.append("cells, their places or their connections differ from the input")
wiring_before = net_wiring(before)
wiring_after = net_wiring(after)
if wiring_before.keys() != wiring_after.keys():
    failures.append("the output does not hold the same nets as the input")
changed = {name for name in wiring_before if wiring_before[name] != wiring_after.get(name)}
untouched = [name for name in wiring_before if name not in touched_set]
moved = sorted(changed - touched_set)
log(f"untouched nets compared: {len(untouched)}, differing: {len(moved)}")
if moved:
    failures.append(f"{len(moved)} untouched nets changed, first {moved[:5]}")

# every touched net with two pins or more has a wire, and one with one pin none
single = {name for name in touched_set if pin_count(after.findNet(name)) < 2}
wired = {name for name in touched_set if after.findNet(name).getWire() is not None}
log(f"nets rerouted: {len(wired)} of {len(touched)} touched, {len(single)} with one pin left unrouted, "
    f"{len(changed & touched_set)} differing from the input")
for name in sorted(touched_set - single - wired):
    failures.append(f"{name} has {pin_count(after.findNet(name))} pins and no wire")
for name in sorted(single & wired):
    failures.append(f"{name} has one pin and a wire")

# router violations
if not os.path.exists(drc_report):
    failures.append(f"no router report {drc_report}")
else:
    with open(drc_report) as file:
        violations = sum(1 for line in file if line.startswith("violation type:"))
    log(f"router violations: {violations}")
    if violations:
        failures.append(f"{violations} router violations")

# layers: the allowed range, and the lowest layer only in jogs from a pin
pin_jog = 1.0
tech_layers = after.getTech()
lowest = tech_layers.findLayer(bottom_layer).getRoutingLevel()
highest = tech_layers.findLayer(top_layer).getRoutingLevel()
lines = []
total_length = 0.0
for name in touched:
    net = after.findNet(name)
    lengths = {}
    vias = {}
    wrong = set()
    record = wire_record(net) or ()
    layer = None
    last = None
    for opcode, *item in record:
        if opcode == Decoder.PATH:
            layer = item[0]
            last = None
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if last is not None:
                segment = abs(item[0] - last[0]) + abs(item[1] - last[1])
                lengths[layer] = lengths.get(layer, 0) + segment
                if tech_layers.findLayer(layer).getRoutingLevel() == 1 and segment > pin_jog * after.getDbUnitsPerMicron():
                    wrong.add(f"{layer} jog of {segment / after.getDbUnitsPerMicron():.2f} um")
            last = item[:2]
        elif opcode in (Decoder.TECH_VIA, Decoder.VIA):
            via = tech_layers.findVia(item[0]) if opcode == Decoder.TECH_VIA else after.findVia(item[0])
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            vias[item[0]] = vias.get(item[0], 0) + 1
            if bottom.getRoutingLevel() < 1 or top.getRoutingLevel() > highest:
                wrong.add(item[0])
            layer = top.getName() if layer == bottom.getName() else bottom.getName()
        elif opcode == Decoder.RECT and tech_layers.findLayer(layer).getRoutingLevel() > highest:
            wrong.add(layer)
    for layer_name, length in lengths.items():
        level = tech_layers.findLayer(layer_name).getRoutingLevel()
        if length and (level < lowest and level != 1 or level > highest):
            wrong.add(layer_name)
    length = sum(lengths.values()) / after.getDbUnitsPerMicron()
    total_length += length
    used = " ".join(f"{layer_name} {value / after.getDbUnitsPerMicron():.1f}" for layer_name, value in sorted(lengths.items()))
    lines.append(f"  {name}: {pin_count(net)} pins, {length:.1f} um ({used}), vias {sum(vias.values())}")
    if wrong:
        failures.append(f"{name} uses {sorted(wrong)} outside {bottom_layer} to {top_layer}")
log(f"touched nets, wire length {total_length:.1f} um:")
for line in lines:
    log(line)

# antennas on the touched nets, reported for a jumper or a spare buffer
antenna_nets = []
tcl("utl::redirectStringBegin")
for name in touched:
    if int(tcl(f"check_antennas -net {{{name}}} -verbose")):
        antenna_nets.append(name)
text = tcl("utl::redirectStringEnd")
with open(f"{reports}/eco_route.antenna_nets.txt", "w") as file:
    file.write("".join(name + "\n" for name in antenna_nets))
with open(f"{reports}/eco_route.antennas.txt", "w") as file:
    file.write(text)
log(f"antenna violations on touched nets: {len(antenna_nets)} {' '.join(antenna_nets)}")
if antenna_nets:
    failures.append(f"antenna violations on {antenna_nets}")

phase("checked")
for failure in failures:
    log(f"FAIL {failure}")
log("eco route: " + ("FAIL" if failures else "PASS"))
with open(f"{reports}/eco_route.summary.txt", "w") as file:
    file.write("\n".join(summary) + "\n")
sys.exit(1 if failures else 0)
