import argparse
import bisect
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/partition/results/asap7/freshet_partition")
REPORTS = os.path.join(ROOT, "build/partition/reports/asap7/freshet_partition")

parser = argparse.ArgumentParser()
parser.add_argument("--variant", default="base")
parser.add_argument("--odb", help="default: the variant's 3_place.odb")
parser.add_argument("--chains", help="default: the variant's scan chain map")
parser.add_argument("--netlist", help="default: the variant's synthesized netlist")
parser.add_argument("--config", default=os.path.join(ROOT, "flow/partition/config.mk"))
arguments = parser.parse_args()
odb_path = arguments.odb or os.path.join(RESULTS, arguments.variant, "3_place.odb")
chains_path = arguments.chains or os.path.join(REPORTS, arguments.variant, "scan_chains.txt")
netlist_path = arguments.netlist or os.path.join(RESULTS, arguments.variant, "1_2_yosys.v")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def section(name):
    before = len(failures)
    print(f"{name}: ", end="", flush=True)
    return before


def verdict(before):
    print("ok" if len(failures) == before else "FAILED")
    for message in failures[before:before + 8]:
        print(f"  {message}")
    if len(failures) > before + 8:
        print(f"  and {len(failures) - before - 8} more")


for path in (odb_path, chains_path, netlist_path, arguments.config):
    if not os.path.exists(path):
        sys.exit(f"missing {path}")

# targets from the design's own files
package = open(os.path.join(ROOT, "rtl/freshet_pkg.sv")).read()
scan_chains = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package).group(1))
settings = {}
for line in open(arguments.config):
    match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
interface = open(os.path.join(ROOT, "doc/interface.rst")).read()
port_table = interface[interface.index("Partition ports"):]
port_table = port_table[:port_table.index("\ncfg_address")]
ports = re.findall(r"^``(\w+)``\s+(in|out)\s", port_table, re.MULTILINE)

MAX_CHAIN = 360
HALO = float(settings.get("MACRO_ROWS_HALO_X", "0"))
TAP_REACH = 30.0
M4_PITCH = 0.048

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def um(value):
    return value / units


die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
print(f"{odb_path}: {len(cells)} cells, {len(macros)} macros")

# outline
start = section("outline")
width, height = um(core.dx()), um(core.dy())
check(1.1 <= height / width <= 1.3, f"core {width:.2f} x {height:.2f} um is not a portrait of about 1:1.2")
check(core.xMin() - die.xMin() == die.xMax() - core.xMax() == core.yMin() - die.yMin() == die.yMax() - core.yMax(),
      "core margin differs between edges")
verdict(start)

# utilization
start = section("utilization")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = (cell_area + macro_area) / (core.dx() * core.dy())
check(utilization <= 0.65, f"cells and macros fill {100 * utilization:.1f}% of the core, above 65%")
print(f"{100 * utilization:.1f}% ", end="")
verdict(start)

# macros
start = section("macros")
grids = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=lambda i: i.getName())
banks = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"), key=lambda i: i.getName())
if check(len(grids) == 3 and len(banks) == 2 and len(macros) == 5,
         f"expected three fakeram_256x128 and two fakeram_256x64, found {[i.getName() for i in macros]}"):
    grid0, grid1, grid2 = grids
    cov0, cov1 = banks
    expected = {grid0: "MY", grid1: "R0", grid2: "MY", cov0: "R0", cov1: "R0"}
    for inst, orient in expected.items():
        box = inst.getBBox()
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, not {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{inst.getName()} is not fixed")
        check(round(um(box.yMin()) / M4_PITCH, 6).is_integer(), f"{inst.getName()} is off the M4 pitch")
        check(box.yMin() >= core.yMin() + core.dy() // 3, f"{inst.getName()} reaches into the southern third")
    check(grid0.getBBox().xMin() == core.xMin(), "grid0 is not at the west edge")
    check(grid1.getBBox().xMax() == grid2.getBBox().xMin(), "grid1 and grid2 are not back to back")
    for inst in (grid0, grid1, grid2, cov0):
        check(inst.getBBox().yMax() == core.yMax(), f"{inst.getName()} is not at the north edge")
    gap = um(cov0.getBBox().yMin() - cov1.getBBox().yMax())
    check(0 <= gap <= 0.1, f"cov0 is not just above cov1 ({gap:.3f} um apart)")
    for inst in (cov0, cov1):
        check(inst.getBBox().xMax() == core.xMax(), f"{inst.getName()} is not at the east edge")
    grid_channel = um(grid1.getBBox().xMin() - grid0.getBBox().xMax())
    mac_channel = um(cov0.getBBox().xMin() - grid2.getBBox().xMax())
    check(grid_channel >= 10, f"grid channel is {grid_channel:.1f} um")
    check(mac_channel >= 10, f"MAC channel is {mac_channel:.1f} um")
    # the signal pins of each macro must face a channel
    for inst in macros:
        box = inst.getBBox()
        xs = [iterm.getBBox().xMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        west = sum(1 for x in xs if x - box.xMin() < box.xMax() - x)
        facing = "west" if west > len(xs) / 2 else "east"
        neighbour_x = box.xMin() - 1 if facing == "west" else box.xMax() + 1
        blocked = neighbour_x < core.xMin() or neighbour_x > core.xMax() or any(
            other.getBBox().xMin() <= neighbour_x <= other.getBBox().xMax()
            and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()
            for other in macros if other is not inst)
        check(not blocked, f"{inst.getName()} faces its pins {facing} onto a macro or the edge")
verdict(start)

# keep-outs
start = section("keep-outs")
halo = int(round(HALO * units)) - 1
keep_outs = [(m.getBBox().xMin() - halo, m.getBBox().yMin() - halo,
              m.getBBox().xMax() + halo, m.getBBox().yMax() + halo) for m in macros]


def intrudes(box):
    return any(box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom
               for left, bottom, right, top in keep_outs)


for row in block.getRows():
    check(not intrudes(row.getBBox()), f"row {row.getName()} runs into a macro halo")
for inst in cells:
    check(not inst.isPlaced() or not intrudes(inst.getBBox()), f"{inst.getName()} sits in a macro halo")
verdict(start)

# taps
start = section("taps")


def centre(box):
    return (box.xMin() + box.xMax()) // 2


taps = {}
for inst in cells:
    if inst.getMaster().getName().startswith("TAPCELL"):
        taps.setdefault(inst.getLocation()[1], []).append(centre(inst.getBBox()))
for xs in taps.values():
    xs.sort()
far = 0
for inst in cells:
    master = inst.getMaster()
    if not inst.isPlaced() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    row_taps = taps.get(inst.getLocation()[1], [])
    x = centre(inst.getBBox())
    index = bisect.bisect_left(row_taps, x)
    nearest = min((abs(row_taps[i] - x) for i in (index - 1, index) if 0 <= i < len(row_taps)), default=None)
    if nearest is None or um(nearest) > TAP_REACH:
        far += 1
        if far <= 5:
            check(False, f"{inst.getName()} has no tap within {TAP_REACH:.0f} um in its row")
check(far <= 5, f"{far} cells in all lack a tap")
verdict(start)

# pins
start = section("pins")
middle = (die.xMin() + die.xMax()) / 2
placed = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            placed[name] = centre(box)
            check(box.getTechLayer().getName() == "M5", f"{name} is on {box.getTechLayer().getName()}, not M5")
            check(box.yMin() == die.yMin(), f"{name} is not on the south edge")
    check(name in placed, f"{name} is not placed")
order = []
for port, direction in ports:
    bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0, name)
                  for name in placed if re.fullmatch(rf"{port}(\[\d+\])?", name))
    check(bits, f"port {port} of the port table is missing")
    for _, name in bits:
        order.append(name)
        if name == "core_clk":
            check(abs(placed[name] - middle) <= 0.05 * units, f"core_clk is not at the middle of the edge")
            continue
        side = placed[name] < middle if direction == "in" else placed[name] > middle
        check(side, f"{name} is not in the {'west' if direction == 'in' else 'east'} half")
check(len(order) == len(placed), f"ports outside the port table: {sorted(set(placed) - set(order))}")
inputs = [name for name in order if placed[name] < middle and name != "core_clk"]
outputs = [name for name in order if placed[name] > middle]
for group in (inputs, outputs):
    xs = [placed[name] for name in group]
    check(xs == sorted(xs), "pins do not follow the order of the port table")
verdict(start)

# supply pins and routing layers
start = section("layers")
for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    if check(bterm is not None, f"no {net_name} pin"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {"M6"}, f"{net_name} pins are on {sorted(layers)}, not M6")
check(settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
check(settings.get("MAX_ROUTING_LAYER") == "M6", "MAX_ROUTING_LAYER is not M6")
tech = db.getTech()
top = tech.findLayer("M6").getRoutingLevel()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top:
            check(False, f"{net.getName()} is routed on {layer.getName()}")
            break
        opcode = decoder.next()
verdict(start)

# power grid
start = section("power grid")
straps = []
vdd = block.findNet("VDD")
for swire in vdd.getSWires():
    for box in swire.getWires():
        if not box.isVia() and box.getTechLayer().getName() == "M5" and box.getDY() > box.getDX():
            straps.append(centre(box))
straps = sorted(set(straps))
if len(macros) == 5 and len(straps) > 2:
    channel = (grid2.getBBox().xMax(), cov0.getBBox().xMin())
    inside = [x for x in straps if channel[0] <= x <= channel[1]]
    outside = [x for x in straps if x < channel[0] - 5 * units or x > channel[1] + 5 * units]

    def pitch(xs):
        return um((xs[-1] - xs[0]) / (len(xs) - 1)) if len(xs) > 1 else float("inf")

    check(pitch(inside) <= pitch(outside) / 1.9,
          f"M5 straps over the MAC channel ({pitch(inside):.2f} um) are not twice as dense as elsewhere "
          f"({pitch(outside):.2f} um)")
else:
    check(False, "no M5 straps on VDD")
verdict(start)

# scan chains
start = section("scan chains")


def sinks(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            yield iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            yield bterm


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def reached(net):
    """Pins and ports that a net reaches through buffers."""
    found = []
    pending = [net]
    while pending:
        for sink in sinks(pending.pop()):
            if isinstance(sink, odb.dbITerm) and is_buffer(sink.getInst()):
                output = [i for i in sink.getInst().getITerms() if i.isOutputSignal()][0].getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(sink)
    return found


flops = [inst for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")
scan_inputs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                     key=lambda b: int(b.getName()[8:-1]))
check(len(scan_inputs) == scan_chains, f"{len(scan_inputs)} scan inputs for {scan_chains} chains")

enable = block.findBTerm("scan_enable")
enabled = {sink.getInst().getName() for sink in reached(enable.getNet())
           if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SE"}
missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
check(not missing, f"{len(missing)} flops miss scan_enable, such as {missing[:3]}")

synchronizers = []
module_children = {}
module = None
for line in open(netlist_path):
    match = re.match(r"^module\s+\\?(\S+?)\s*\(", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"^\s*\\?(\S+)\s+\\?(\S+)\s*\($", line)
    if match and module:
        module_children.setdefault(module, []).append(match.groups())
pending = [(block.getName(), "")]
while pending:
    module, path = pending.pop()
    for kind, name in module_children.get(module, []):
        child = f"{path}/{name}" if path else name
        if re.match(r"^(\$paramod\\)?synchronizer(\$|\\|$)", kind):
            synchronizers.append(child + "/")
        elif kind in module_children:
            pending.append((kind, child))

traced = {}
seen = set()
for chain, bterm in enumerate(scan_inputs):
    members = []
    net = bterm.getNet()
    while True:
        next_pins = [s for s in reached(net) if isinstance(s, odb.dbITerm) and s.getMTerm().getName() == "SI"]
        ports_reached = [s for s in reached(net) if isinstance(s, odb.dbBTerm)]
        if ports_reached and not next_pins:
            check(ports_reached[0].getName() == f"scan_out[{chain}]",
                  f"chain {chain} ends on {ports_reached[0].getName()}")
            break
        if not check(len(next_pins) == 1, f"chain {chain} forks or stops after {len(members)} flops"):
            break
        inst = next_pins[0].getInst()
        if not check(inst.getName() not in seen, f"{inst.getName()} sits on two chains or a loop"):
            break
        seen.add(inst.getName())
        members.append(inst.getName())
        net = inst.findITerm("QN").getNet()
        if net is None:
            check(False, f"chain {chain} stops at {inst.getName()}")
            break
    traced[chain] = members
    check(len(members) <= MAX_CHAIN, f"chain {chain} holds {len(members)} flops, above {MAX_CHAIN}")
    if members:
        check(not any(members[-1].replace("\\", "").startswith(path) for path in synchronizers),
              f"chain {chain} ends on the synchronizer stage {members[-1]}")
unchained = [inst.getName() for inst in flops if inst.getName() not in seen]
check(not unchained, f"{len(unchained)} flops are on no chain, such as {unchained[:3]}")

reported = {}
lines = open(chains_path).read().split("\n")
check(lines[0].split() == ["chain", "order", "flop"], "chain map has no header")
for line in lines[1:]:
    if line.strip():
        chain, position, name = line.split(" ", 2)
        reported.setdefault(int(chain), []).append((int(position), name))
for chain, members in traced.items():
    listed = [name for _, name in sorted(reported.get(chain, []))]
    check(listed == members, f"chain {chain} differs from the chain map")
lengths = [len(members) for members in traced.values()]
print(f"{sum(lengths)} flops, {min(lengths, default=0)} to {max(lengths, default=0)} a chain ", end="")
verdict(start)

print("PASS" if not failures else f"FAIL: {len(failures)} problems")
sys.exit(1 if failures else 0)
