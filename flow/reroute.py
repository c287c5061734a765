# ==============================================================================
# reroute.py
# Slow nets routed again on met3 and met4
# ==============================================================================

import heapq
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
source = os.environ["REROUTE_FROM"]
target = os.environ["REROUTE_TO"]
low_wire_limit = float(os.environ["REROUTE_LOW_WIRE"])
tree_cell = os.environ["TREE_CELL"]

# REROUTE_MODE=guides serves the global-route stage: top-tree nets whose
# guides run on met1 and met2 get new guides on met3 and met4, and nothing
# else is done (no wires, no repeaters, no detailed route, no antennas).
# REROUTE_MODE=closure (the default) serves the closure stage on routed
# wires.
mode = os.environ.get("REROUTE_MODE", "closure")
if mode not in ("closure", "guides"):
    raise SystemExit(f"reroute: unknown REROUTE_MODE {mode}")
guides_mode = mode == "guides"
if not guides_mode:
    slew_limit = float(os.environ["REROUTE_SLEW"])
    diode_cell = os.environ["DIODE_CELL"]
    antenna_rounds = int(os.environ["REROUTE_ANTENNA_ROUNDS"])
    wire_slew = float(os.environ["REROUTE_WIRE_SLEW"])
    max_slew = float(os.environ["REROUTE_MAX_SLEW"])
    split_length = float(os.environ["REROUTE_SPLIT_LENGTH"])
    repeater_cell = os.environ["CLOSURE_REPEATER"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString(f"read_liberty {os.environ['SLOW_LIB']}")
for sram in os.environ["SRAM_MASTERS"].split():
    design.evalTclString(f"read_liberty {os.environ['VIEW_DIR']}/{sram}.lib")
design.readDb(f"{build}/{source}.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
report = []
select = os.environ.get("REROUTE_SELECT", "1") == "1"
report_path = os.environ.get("REROUTE_REPORT", f"{build}/reports/{target}.txt")

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Slew is read on the parasitics that the closure stage extracted from these
# very wires, in the functional mode at the slow corner
os.environ["OSC_MODE"] = "func"
slow_list = f"{build}/reports/{target}_slow_pins.txt"
if select and not guides_mode:
    design.evalTclString(f"read_spef {build}/{source}_slow.spef")
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {os.environ['SDC_FILE']}")
    design.evalTclString(f"""
set handle [open {slow_list} w]
foreach pin [get_pins -hierarchical *] {{
    set slew [get_property $pin slew_max]
    if {{![string is double -strict $slew] || $slew <= {slew_limit}}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {{$net eq {{}}}} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {{[llength $driver] != 1 || $driver eq $pin}} continue
    puts $handle "[get_full_name $net] [get_full_name $pin] $slew [get_property $driver slew_max]"
}}
close $handle
""")
else:
    open(slow_list, "w").close()


def low_wire(net):
    """Wire length of a routed net on met1 and met2, in um."""
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    length, layer, last = 0, None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            if last is not None and layer in ("met1", "met2"):
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            last = None
    return length / dbu


def low_guide(net):
    """Length of a net's global-route guides on met1 and met2, in um: each
    guide counts its extent less one global cell, so that the via stacks of
    pin access count nothing."""
    step = block.getGCellGrid().getGridX()[1] - block.getGCellGrid().getGridX()[0]
    length = 0
    for guide in net.getGuides():
        if guide.getLayer().getName() in ("met1", "met2"):
            box = guide.getBox()
            length += max(box.dx(), box.dy()) - step
    return length / dbu


def low_length(net):
    return low_guide(net) if guides_mode else low_wire(net)


def find(kind, name):
    """A net or instance by a name from a report, escaped or not."""
    lookup = block.findNet if kind == "net" else block.findInst
    for candidate in (name, name.replace("\\", ""), re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)):
        found = lookup(candidate)
        if found is not None:
            return found
    return None


def standard_cell_net(net):
    return (net.getBTermCount() == 0
            and all(not iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()))


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# Only nets whose far pins trail the driver's own slew by more than
# REROUTE_WIRE_SLEW are taken: the resistance of met1 and met2 is then the
# cause. Where the driver's load is the cause, met3 and met4 carry more
# capacitance per um and made the slew worse. A net with a pin over the
# limit itself (REROUTE_MAX_SLEW) is taken all the same, since as routed it
# fails, and a long one gets a repeater.
reasons = {}
macro_nets = set()
load_nets = set()
with open(slow_list) as handle:
    for line in handle:
        name, pin, slew, driver_slew = line.split()
        net = find("net", name)
        if net is None:
            raise SystemExit(f"reroute: timing names net {name}, not in the database")
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if not standard_cell_net(net):
            macro_nets.add(net.getName())
            continue
        if float(slew) - float(driver_slew) <= wire_slew and float(slew) <= max_slew:
            load_nets.add(net.getName())
            continue
        reasons.setdefault(net.getName(), f"slew {float(slew):.3f} ns at {pin}, {float(driver_slew):.3f} at the driver")

# The top tree's nets should run on met3 and met4 only, but incremental
# global routes (antenna repair, timing repair, legalization) take them down
# to met1 and met2: the global router of this version drops the clock layer
# range when it routes a net again incrementally
if select:
    for net in block.getNets():
        driver = driver_of(net)
        if net.getSigType() != "CLOCK" or driver is None:
            continue
        if driver.getInst().getMaster().getName() != tree_cell:
            continue
        length = low_length(net)
        if length > low_wire_limit:
            reasons.setdefault(net.getName(), f"top-tree net with {length:.0f} um on met1 and met2")
for name in sorted(load_nets - set(reasons)):
    report.append(f"{name}: over the slew bar by its driver's load, left as routed")
if select and not guides_mode:
    report.append(f"{len(macro_nets)} nets over the slew bar with a macro pin, left as routed")

# ------------------------------------------------------------------------------
# Global-cell grid and macro blockages
# ------------------------------------------------------------------------------

grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
grid_x.append(die.xMax())
grid_y.append(die.yMax())
columns, rows = len(grid_x) - 1, len(grid_y) - 1
layers = {name: db.getTech().findLayer(name) for name in ("li1", "met1", "met2", "met3", "met4")}
HORIZONTAL, VERTICAL = 0, 1

# Macros block met3 and met4 over their outline; the global cells next to
# them cost more, since their tracks are taken by the pins' nets
blocked = set()
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for i in range(columns):
        if grid_x[i + 1] <= box.xMin() or grid_x[i] >= box.xMax():
            continue
        for j in range(rows):
            if grid_y[j + 1] > box.yMin() and grid_y[j] < box.yMax():
                blocked.add((i, j))
near_macro = {(i + di, j + dj) for i, j in blocked for di in (-1, 0, 1) for dj in (-1, 0, 1)}
near_macro -= blocked
step_cost = 2
near_cost = 6
via_cost = 8


def column_of(x):
    for k in range(columns):
        if grid_x[k + 1] > x:
            return k
    return columns - 1


def row_of(y):
    for k in range(rows):
        if grid_y[k + 1] > y:
            return k
    return rows - 1


def gcell_rect(i0, j0, i1, j1):
    i0, i1 = max(0, min(i0, i1)), min(columns - 1, max(i0, i1))
    j0, j1 = max(0, min(j0, j1)), min(rows - 1, max(j0, j1))
    return odb.Rect(grid_x[i0], grid_y[j0], grid_x[i1 + 1], grid_y[j1 + 1])


def pin_gcell(iterm):
    box = iterm.getBBox()
    return column_of((box.xMin() + box.xMax()) // 2), row_of((box.yMin() + box.yMax()) // 2)

# ------------------------------------------------------------------------------
# Path search on met3 and met4
# ------------------------------------------------------------------------------

# Each state is a global cell on one of the two layers: met3 steps run east
# and west, met4 steps north and south, and a via joins the two


def search(tree, goal, allowed):
    goal_i, goal_j = goal
    frontier = []
    cost = {}
    parent = {}
    for state in tree:
        cost[state] = 0
        heapq.heappush(frontier, (step_cost * (abs(state[0] - goal_i) + abs(state[1] - goal_j)), 0, state))
    while frontier:
        _, spent, state = heapq.heappop(frontier)
        if spent > cost.get(state, 1 << 30):
            continue
        i, j, layer = state
        if (i, j) == goal:
            path = [state]
            while state in parent:
                state = parent[state]
                path.append(state)
            return path
        if layer == HORIZONTAL:
            moves = [(i - 1, j, layer), (i + 1, j, layer)]
        else:
            moves = [(i, j - 1, layer), (i, j + 1, layer)]
        moves.append((i, j, 1 - layer))
        for move in moves:
            ni, nj, nl = move
            if not (0 <= ni < columns and 0 <= nj < rows):
                continue
            if (ni, nj) in blocked and (ni, nj) not in allowed:
                continue
            if nl != layer:
                step = via_cost
            elif (ni, nj) in near_macro and (ni, nj) not in allowed:
                step = near_cost
            else:
                step = step_cost
            next_cost = spent + step
            if next_cost < cost.get(move, 1 << 30):
                cost[move] = next_cost
                parent[move] = state
                heapq.heappush(frontier, (next_cost + step_cost * (abs(ni - goal_i) + abs(nj - goal_j)),
                                          next_cost, move))
    return None


def runs(cells, along):
    """Maximal runs of adjacent global cells, along 0 (x) or 1 (y)."""
    lines = {}
    for cell in cells:
        lines.setdefault(cell[1 - along], []).append(cell[along])
    for fixed, coords in lines.items():
        coords.sort()
        begin = previous = coords[0]
        for c in coords[1:] + [None]:
            if c is not None and c == previous + 1:
                previous = c
                continue
            yield fixed, begin, previous
            if c is not None:
                begin = previous = c


def route_tree(start, pins):
    """States of a tree on met3 and met4 from start to every pin, or None."""
    tree = {(start[0], start[1], HORIZONTAL)}
    waiting = [pin for pin in pins if pin != start]
    while waiting:
        waiting.sort(key=lambda p: min(abs(p[0] - s[0]) + abs(p[1] - s[1]) for s in tree))
        goal = waiting.pop(0)
        path = search(tree, goal, pins)
        if path is None:
            return None
        tree.update(path)
        tree.add((goal[0], goal[1], HORIZONTAL))
    return tree


def guides_of(net):
    """Guides on met3 and met4 that join every pin of the net, or None."""
    driver = driver_of(net)
    if driver is None:
        return None
    pins = {pin_gcell(iterm) for iterm in net.getITerms()}
    tree = route_tree(pin_gcell(driver), pins)
    if tree is None:
        return None
    # Pins are reached by a stack of vias in their own global cell; the runs
    # are one global cell wider on each side, so that the router can pick
    # free tracks beside a crowded cell
    guides = []
    for i, j in pins:
        for name in ("li1", "met1", "met2", "met3"):
            guides.append((name, gcell_rect(i, j, i, j)))
    for j, begin, end in runs([s for s in tree if s[2] == HORIZONTAL], 0):
        guides.append(("met3", gcell_rect(begin, j - 1, end, j + 1)))
    for i, begin, end in runs([s for s in tree if s[2] == VERTICAL], 1):
        guides.append(("met4", gcell_rect(i - 1, begin, i + 1, end)))
    return guides


def reroute(net):
    guides = guides_of(net)
    if guides is None:
        return False
    net.clearGuides()
    for layer, rect in guides:
        odb.dbGuide.create(net, layers[layer], layers[layer], rect, False)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    return True

# ------------------------------------------------------------------------------
# Repeaters halfway along long routes
# ------------------------------------------------------------------------------

# A repeater cell reaches the slew limit at the slow corner with about
# 0.33 pF, which 1,400 um of met3 and met4 carry. A signal net whose route
# is longer than REROUTE_SPLIT_LENGTH gets a repeater halfway along the
# route to its nearest load, where every load is nearer the repeater than
# the driver. The closure
# stage places its own repeaters halfway along the straight line, which a
# macro between driver and loads pushes back beside the driver.


def route_length(path):
    """Length in um of the planar steps of a path of states."""
    steps = sum(1 for index in range(1, len(path)) if path[index][2] == path[index - 1][2])
    return steps * (grid_x[1] - grid_x[0]) / dbu


def split_point(net):
    driver = driver_of(net)
    start = pin_gcell(driver)
    loads = [pin_gcell(iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
    tree = route_tree(start, set(loads) | {start})
    if not loads or tree is None:
        return None
    total = len({(i, j) for i, j, _ in tree}) * (grid_x[1] - grid_x[0]) / dbu
    if total < split_length:
        return None
    nearest = min(loads, key=lambda p: abs(p[0] - start[0]) + abs(p[1] - start[1]))
    path = search({(start[0], start[1], HORIZONTAL)}, nearest, set(loads) | {start})
    path.reverse()
    planar = [index for index in range(1, len(path)) if path[index][2] == path[index - 1][2]]
    middle = path[planar[len(planar) // 2]]
    # Every load must be nearer the repeater than the driver along a route
    for load in loads:
        from_middle = search({middle}, load, set(loads))
        from_start = search({(start[0], start[1], HORIZONTAL)}, load, set(loads) | {start})
        if from_middle is None or route_length(from_middle) >= route_length(from_start):
            return None
    return middle[0], middle[1]


def legalize(new_cells):
    """Detailed placement in which only the new cells move."""
    new_names = {cell.getName() for cell in new_cells}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
            locked.append(inst)
            inst.setPlacementStatus("LOCKED")
    design.evalTclString("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    design.evalTclString("global_connect")


repeaters = []
if not guides_mode:
    repeater_master = db.findMaster(repeater_cell)
for name in sorted(reasons) if not guides_mode else []:
    net = block.findNet(name)
    if net.getSigType() != "SIGNAL":
        continue
    point = split_point(net)
    if point is None:
        continue
    index = len(repeaters)
    repeater = odb.dbInst_create(block, repeater_master, f"{target}_repeater_{index}")
    repeater.setLocation((grid_x[point[0]] + grid_x[point[0] + 1]) // 2,
                         (grid_y[point[1]] + grid_y[point[1] + 1]) // 2)
    repeater.setPlacementStatus("PLACED")
    first_half = odb.dbNet_create(block, f"{target}_net_{index}")
    first_half.setSigType("SIGNAL")
    driver = driver_of(net)
    driver.disconnect()
    driver.connect(first_half)
    repeater.findITerm("A").connect(first_half)
    repeater.findITerm("X").connect(net)
    repeaters.append(repeater)
    reasons[first_half.getName()] = f"input of a repeater halfway along {name}"
    report.append(f"{name}: repeater {repeater.getName()} halfway along its route")
if repeaters:
    legalize(repeaters)

# ------------------------------------------------------------------------------
# Guides, wires and the detailed route
# ------------------------------------------------------------------------------

before = {}
rerouted = []
for name in sorted(reasons):
    net = block.findNet(name)
    before[name] = low_length(net)
    if reroute(net):
        rerouted.append(name)
    else:
        report.append(f"{name}: no path on met3 and met4, left as routed ({reasons[name]})")

design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString(f"set_routing_layers -clock met3-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString(f"set_placement_padding -masters {os.environ['TIE_CELL']} -left 1 -right 1")
drc_report = f"{build}/reports/{target}_drc.rpt"
antenna_report = f"{build}/reports/{target}_antenna_check.txt"
route_command = f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1"
if select and not guides_mode:
    design.evalTclString(route_command)

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The long met3 and met4 runs can break the side-area ratio at the loads.
# Each round puts diodes beside every pin over the ratio, joins them to the
# net and routes the net again on its guides; the global router's own
# repair would route the net afresh, down on met1 and met2. Round r puts
# 2^r diodes at each pin: a diode_2 raises the met4 side-area limit by
# about 170 (the kit's piecewise-linear rule), and run 33's 800 um met4
# runs into buf_2 inputs were still about two diodes short after four
# rounds of one.


def antenna_pins(path):
    found = []
    net_name = pin_name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Net: (\S+)", line)
            if match:
                net_name = match.group(1)
                continue
            match = re.match(r"^\s+Pin:\s+(\S+)", line)
            if match:
                pin_name = match.group(1)
                continue
            if "VIOLATED" in line and (net_name, pin_name) not in found:
                found.append((net_name, pin_name))
    return found


diodes = 0
violations = None
if not guides_mode:
    diode_master = db.findMaster(diode_cell)
    violations = int(design.evalTclString(f"check_antennas -report_file {antenna_report}") or 0)
    for round_index in range(antenna_rounds):
        if violations == 0:
            break
        touched = set()
        new_cells = []
        for net_name, pin_name in [pair for pair in antenna_pins(antenna_report)
                                   for _ in range(2 ** round_index)]:
            net = find("net", net_name)
            inst_name, _, term_name = pin_name.rpartition("/")
            load = find("inst", inst_name)
            if net is None or load is None:
                raise SystemExit(f"reroute: antenna report names {net_name} {pin_name}, not in the database")
            diode = odb.dbInst_create(block, diode_master, f"{target}_diode_{round_index}_{diodes}")
            diodes += 1
            if load.getMaster().isBlock():
                # Beside the pin itself: a macro's origin lies far from most
                # of its pins (run 27: four rounds of diodes at the origin of
                # u_w10 left its din0[2] over the ratio)
                pin = load.findITerm(term_name)
                if pin is None:
                    raise SystemExit(f"reroute: antenna report names pin {pin_name}, not in the database")
                box = pin.getBBox()
                diode.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            else:
                diode.setLocation(*load.getLocation())
            diode.setPlacementStatus("PLACED")
            diode.findITerm("DIODE").connect(net)
            new_cells.append(diode)
            touched.add(net.getName())
            report.append(f"{net.getName()}: diode {diode.getName()} beside {pin_name}")
        legalize(new_cells)
        for name in sorted(touched):
            if not reroute(block.findNet(name)):
                raise SystemExit(f"reroute: no path on met3 and met4 for {name} after its diodes")
        design.evalTclString(route_command)
        violations = int(design.evalTclString(f"check_antennas -report_file {antenna_report}") or 0)

# ------------------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------------------

if guides_mode:
    summary = (f"{len(rerouted)} top-tree nets given guides on met3 and met4 "
               f"(global routes only; antennas are checked after detailed routing)")
else:
    summary = (f"{len(rerouted)} nets routed again on met3 and met4, {len(repeaters)} repeaters "
               f"and {diodes} diodes added, {violations} antenna violations left")
table = [f"{'net':56s} {'met1+met2 um before':>20s} {'after':>8s}  reason"]
for name in rerouted:
    table.append(f"{name:56s} {before[name]:20.0f} {low_length(block.findNet(name)):8.0f}  {reasons[name]}")
report = [summary, ""] + report + ([""] + table if rerouted else [])
with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")
if violations:
    raise SystemExit(f"reroute: {violations} antenna violations left after {antenna_rounds} rounds")
design.writeDb(f"{build}/{target}.odb")
