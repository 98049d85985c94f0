import re
import sys

import odb

placed_path, netlist_path, sdc_path = sys.argv[1:4]
failures = []

db = odb.read_db(odb.dbDatabase.create(), placed_path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = {inst.getName(): inst for inst in block.getInsts()}


def um(value):
    return value / micron


# outline: the 3:2 die frozen with the RTL, whose core took that netlist's cells and macros at
# 52%; cells added by later RTL fixes only raise the utilization
frozen_width, frozen_height = 243.81, 162.54
if abs(um(die.dx()) - frozen_width) > 0.005 or abs(um(die.dy()) - frozen_height) > 0.005:
    failures.append(f"die is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, not the frozen {frozen_width} x {frozen_height} um")
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
synth_area = 0.0
for line in open(netlist_path):
    words = line.split()
    if len(words) > 1 and words[0] in masters:
        synth_area += um(masters[words[0]].getWidth()) * um(masters[words[0]].getHeight())
utilization = synth_area / (um(core.dx()) * um(core.dy()))

# macros: fixed, replay pairs mirrored with their pin edges on a shared channel,
# queue SRAMs upright in one row
replay = {}
queue = {}
for name, inst in insts.items():
    master = inst.getMaster().getName()
    if master == "fakeram_256x128":
        lane = int(re.search(r"lane\\?\[(\d+)", name).group(1))
        bank = int(re.search(r"bank\\?\[(\d+)", name).group(1))
        replay[lane, bank] = inst
    elif master == "fakeregfile_128x64":
        queue[int(re.search(r"slice\\?\[(\d+)", name).group(1))] = inst
if len(replay) != 8 or len(queue) != 8:
    failures.append(f"{len(replay)} replay and {len(queue)} queue SRAMs, not 8 and 8")
for inst in list(replay.values()) + list(queue.values()):
    if not inst.isFixed():
        failures.append(f"{inst.getName()} is not fixed")
for lane in range(4):
    bank0, bank1 = replay.get((lane, 0)), replay.get((lane, 1))
    if bank0 is None or bank1 is None:
        continue
    if bank0.getOrient() != "MY" or bank1.getOrient() != "R0":
        failures.append(f"lane {lane} is {bank0.getOrient()}/{bank1.getOrient()}, not MY/R0")
    channel = um(bank1.getBBox().xMin() - bank0.getBBox().xMax())
    if channel < 8.0:
        failures.append(f"lane {lane} channel is {channel:.2f} um")
lanes = [replay[lane, 0].getBBox().xMin() for lane in range(4) if (lane, 0) in replay]
if lanes != sorted(lanes):
    failures.append("replay lanes are not in order from west to east")
rows = {inst.getBBox().yMin() for inst in queue.values()}
if len(rows) != 1 or any(inst.getOrient() != "R0" for inst in queue.values()):
    failures.append("queue SRAMs are not upright in one row")
slices = [queue[index].getBBox().xMin() for index in sorted(queue)]
if slices != sorted(slices):
    failures.append("queue SRAMs are not in slice order from west to east")

# keep-outs: no cell within the halo of a macro
crowded = 0
for macro in list(replay.values()) + list(queue.values()):
    box = macro.getBBox()
    x1, x2 = box.xMin() - 2.0 * micron, box.xMax() + 2.0 * micron
    y1, y2 = box.yMin() - 2.16 * micron, box.yMax() + 2.16 * micron
    for inst in insts.values():
        cell = inst.getBBox()
        if (not inst.getMaster().isBlock() and inst.isPlaced()
                and cell.xMin() < x2 and x1 < cell.xMax() and cell.yMin() < y2 and y1 < cell.yMax()):
            crowded += 1
if crowded:
    failures.append(f"{crowded} cells inside macro halos")

# pins: edge, layer and bit order
edges = [
    ("north", r"tx_.*|ck_txf|ck_txh", "M5"),
    ("south", r"fab_in_.*|cfg_rsp_.*|ck_fab", "M5"),
    ("west", r"st_.*", "M4"),
    ("east", r"rst_.*|ck_scan|scan_.*", "M4"),
    ("top", r"VDD|VSS", "M9"),
]
centers = {}
for term in block.getBTerms():
    name = term.getName()
    pins = term.getBPins()
    if not pins:
        failures.append(f"port {name} has no pin")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    centers[name] = (box.xMin() + box.xMax()) / 2
    side = {box.yMax() == die.yMax(): "north", box.yMin() == die.yMin(): "south",
            box.xMin() == die.xMin(): "west", box.xMax() == die.xMax(): "east"}.get(True, "top")
    expected = [(edge, pin_layer) for edge, pattern, pin_layer in edges if re.fullmatch(pattern, name)]
    if expected != [(side, layer)]:
        failures.append(f"port {name} is on the {side} edge on {layer}, expected {expected}")
for bus in ("tx_data", "fab_in_data"):
    positions = [centers.get(f"{bus}[{bit}]") for bit in range(512)]
    if None in positions or positions != sorted(positions):
        failures.append(f"{bus} is not in bit order from west to east")
for name in ("tx_valid", "ck_txf", "ck_txh"):
    if abs(um(centers.get(name, 0) - die.dx() / 2)) > 0.05 * um(die.dx()):
        failures.append(f"{name} is not at the middle of the north edge")

# routing layers: signals up to M7, every third M7 track kept free, M8 and M9 for power,
# M7 power only in the stacks that join M6 to M8
tech = db.getTech()
if block.getMaxRoutingLayer() != tech.findLayer("M7").getRoutingLevel():
    failures.append("the signal routing layers do not end at M7")
m7 = tech.findLayer("M7")
tracks = block.findTrackGrid(m7).getGridX()
kept = sum(1 for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer().getName() == "M7" and obstruction.getBBox().getDY() == die.dy())
if kept != (len(tracks) + 2) // 3:
    failures.append(f"{kept} M7 tracks kept free, expected {(len(tracks) + 2) // 3}")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in ("M8", "M9") and not net.getSigType() in ("POWER", "GROUND"):
                failures.append(f"{net.getName()} has a wire on {layer}")
            if layer == "M7" and max(box.getDX(), box.getDY()) > 0.2 * micron:
                failures.append(f"{net.getName()} has an M7 strap, not a joint")
                break

# scan chains: one domain each, CK_FAB chains first, about 400 flip-flops, all scan
# flip-flops on a chain, none ending on a synchronizer's first stage
def driver(net):
    for iterm in net.getITerms() if net else []:
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# the gates that drive the nets the two trees hang on
roots = {}
for net_name, clock in (("clk_fab", "CK_FAB"), ("clk_tx", "CK_TX")):
    root = driver(block.findNet(net_name))
    if root is None:
        failures.append(f"no gate drives {net_name}, the {clock} root net")
    else:
        roots[root.getName()] = clock


def domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None
        if source.getName() in roots:
            return roots[source.getName()]
        net = (source.findITerm("CLK") or source.findITerm("A")).getNet()
    return None


# the pins and ports that a net reaches through buffers and inverters
def through_buffers(net):
    reached = []
    for iterm in net.getITerms() if net else []:
        cell = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", cell.getMaster().getName()):
            for output in cell.getITerms():
                if output.isOutputSignal():
                    reached += through_buffers(output.getNet())
        elif iterm.isInputSignal():
            reached.append(iterm)
    return reached + [("port", term.getName()) for term in (net.getBTerms() if net else [])]


def first_stage(inst):
    net = inst.findITerm("D").getNet()
    for _ in range(4):
        source = driver(net)
        if source is None:
            return False
        if source.getMaster().isSequential():
            return domain(source) != domain(inst)
        inputs = [iterm for iterm in source.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


fabric_chains = int(re.search(r"set fabric_chains (\d+)", open(sdc_path).read()).group(1))
scan_flops = {name for name, inst in insts.items() if inst.getMaster().getName().startswith("SDFH")}
stitched = set()
lengths = {"CK_FAB": [], "CK_TX": []}
chain_ports = [term for term in block.getBTerms() if term.getName().startswith("scan_in")]
for chain in range(len(chain_ports)):
    reached = through_buffers(block.findBTerm(f"scan_in[{chain}]").getNet())
    members = []
    while True:
        scan_inputs = [pin for pin in reached if not isinstance(pin, tuple) and pin.getMTerm().getName() == "SI"]
        if len(scan_inputs) != 1:
            break
        inst = scan_inputs[0].getInst()
        members.append(inst)
        reached = through_buffers(inst.findITerm("QN").getNet())
        if len(members) > len(scan_flops):
            break
    clocks = {domain(inst) for inst in members}
    expected = "CK_FAB" if chain < fabric_chains else "CK_TX"
    if clocks != {expected}:
        failures.append(f"chain {chain} holds {sorted(map(str, clocks))}, expected {expected}")
    if ("port", f"scan_out[{chain}]") not in reached:
        failures.append(f"chain {chain} does not end on scan_out[{chain}]")
    if members and first_stage(members[-1]):
        failures.append(f"chain {chain} ends on a synchronizer's first stage")
    stitched |= {inst.getName() for inst in members}
    lengths[expected].append(len(members))
if stitched != scan_flops:
    failures.append(f"{len(scan_flops - stitched)} scan flip-flops on no chain")
for clock, counts in lengths.items():
    if counts and max(counts) > 1.1 * min(counts) + 1:
        failures.append(f"{clock} chains are unbalanced: {counts}")
    if counts and not 300 <= min(counts) <= max(counts) <= 500:
        failures.append(f"{clock} chains are not about 400 flip-flops: {counts}")
print(f"chains: CK_FAB {lengths['CK_FAB']}, CK_TX {lengths['CK_TX']}")
print(f"outline {um(die.dx()):.2f} x {um(die.dy()):.2f} um, utilization of the synthesized netlist {utilization:.1%}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
sys.exit(1 if failures else 0)
