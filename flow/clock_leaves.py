# ==============================================================================
# clock_leaves.py
# Clock port buffers, leaf buffers, gate stand-ins and the top trees
# ==============================================================================

import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/stitch.odb")
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

leaf_size = int(os.environ["LEAF_SIZE"])
leaf_span = float(os.environ["LEAF_SPAN"]) * dbu
port_buffer = db.findMaster("sky130_fd_sc_hd__clkbuf_16")
large_buffer = db.findMaster("sky130_fd_sc_hd__clkbuf_16")
small_buffer = db.findMaster("sky130_fd_sc_hd__clkbuf_4")
gate_master = db.findMaster(os.environ["CLOCK_GATE"])
trunk_step = float(os.environ["TRUNK_STEP"]) * dbu
gate_leaves = int(os.environ["GATE_LEAVES"])
gate_span = float(os.environ["GATE_SPAN"]) * dbu
leaf_pull = float(os.environ["LEAF_PULL"])

# Every sink of the tree sits exactly two cells below a tap of the top
# tree: a clock gate and one leaf buffer, or, where the RTL has no gate, a
# stand-in buffer and one leaf buffer. The top tree then balances taps whose
# lower delays match.

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_clearance = 15 * dbu


def outside_macros(x, y):
    """The nearest point to (x, y) that keeps clear of every macro."""
    for box in macro_boxes:
        x_low, x_high = box.xMin() - macro_clearance, box.xMax() + macro_clearance
        y_low, y_high = box.yMin() - macro_clearance, box.yMax() + macro_clearance
        if x_low < x < x_high and y_low < y < y_high:
            moves = [(x - x_low, x_low, y), (x_high - x, x_high, y),
                     (y - y_low, x, y_low), (y_high - y, x, y_high)]
            _, x, y = min(moves)
    return x, y


def new_buffer(master, name, x, y, input_net, output_net):
    x, y = outside_macros(x, y)
    inst = odb.dbInst_create(block, master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y" if master.findMTerm("Y") else "X").connect(output_net)
    inst.setLocation(int(x - master.getWidth() / 2), int(y))
    inst.setPlacementStatus("PLACED")
    return inst


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def groups(sinks, size, span, point=pin_point):
    """Halve along the longer side until each group is small and compact."""
    points = [point(sink) for sink in sinks]
    xs = [each[0] for each in points]
    ys = [each[1] for each in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(sinks) <= size and max(width, height) <= span:
        return [sinks]
    axis = 0 if width >= height else 1
    ordered = [sink for _, sink in sorted(zip(points, sinks), key=lambda pair: pair[0][axis])]
    half = len(ordered) // 2
    return groups(ordered[:half], size, span, point) + groups(ordered[half:], size, span, point)


def centroid(sinks):
    points = [pin_point(sink) for sink in sinks]
    return (sum(point[0] for point in points) / len(points),
            sum(point[1] for point in points) / len(points))


def middle(points):
    """Centre of the points' extent, the least longest Manhattan reach."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def add_leaves(name, driver_net, leaf_groups, driver=None):
    """One leaf buffer for each group of sinks, all on the driver's net."""
    for index, group in enumerate(leaf_groups):
        net = new_net(f"{name}_leaf_{index}")
        for sink in group:
            sink.disconnect()
            sink.connect(net)
        x, y = centroid(group)
        if driver is not None:
            x += leaf_pull * (driver[0] - x)
            y += leaf_pull * (driver[1] - y)
        master = large_buffer if len(group) > 6 else small_buffer
        new_buffer(master, f"{name}_leaf_buffer_{index}", x, y, driver_net, net)
    return len(leaf_groups)

# ------------------------------------------------------------------------------
# Port buffers and trunks
# ------------------------------------------------------------------------------

# Each clock enters on the south edge. A buffer at the pin and repeaters at
# most trunk_step apart carry it to the middle of its taps, where the top
# tree starts, so that neither the port nor one long wire sets the slew.
# The cell at the pin is PORT_CELL_<clock>. An inverter there takes one
# stage less than clkbuf_16 for the same load, and the top tree below it
# then has an odd count of inverters.
report = []
roots = {}
for port_name in ("clk", "clk_reg"):
    port = block.findBTerm(port_name)
    port_net = port.getNet()
    loads = list(port_net.getITerms())
    x_end, y_end = middle([pin_point(load) for load in loads])
    box = port.getBBox()
    x_start, y_start = (box.xMin() + box.xMax()) / 2, block.getCoreArea().yMin()
    steps = max(1, math.ceil((abs(x_end - x_start) + abs(y_end - y_start)) / trunk_step))

    tree_net = new_net(f"{port_name}_tree")
    for load in loads:
        load.disconnect()
        load.connect(tree_net)

    # The port buffer drives the root of the top tree directly when the
    # root lies within one trunk step; a repeater would only add a stage
    previous = port_net
    for step in range(steps):
        fraction = step / steps
        x = x_start + fraction * (x_end - x_start)
        y = y_start + fraction * (y_end - y_start)
        output = tree_net if step == steps - 1 else new_net(f"{port_name}_trunk_{step}")
        name = f"{port_name}_port_buffer" if step == 0 else f"{port_name}_trunk_buffer_{step}"
        master = db.findMaster(os.environ[f"PORT_CELL_{port_name}"]) if step == 0 else port_buffer
        new_buffer(master, name, x, y, previous, output)

        previous = output
    roots[port_name] = tree_net

# ------------------------------------------------------------------------------
# Leaves below the clock gates
# ------------------------------------------------------------------------------

# A gate whose registers spread wide is cloned, each copy driving the
# leaves of one region, so that no gate drives a long star of leaves. The
# copies share the clock and test enable of the original. Where the enable
# comes from one combinational cell that drives only this gate, each copy
# gets its own copy of that cell beside it: the enables of lane gates end
# in advance, and one enable net to 16 copies across a lane took 1.7 ns of
# buffers after its last gate (run 32), while the decision's own fan-out
# is a placed trunk.
# Each leaf buffer stands LEAF_PULL of the way from its group to its gate,
# so that most of the wire hangs on a clkbuf_16 and not on the gate: at
# ss_100C_1v60 sdlclkp_4 loses about 3.3 ns per pF and clkbuf_16 about 1.1.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp")]


def is_buffer(cell):
    inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and re.search(r"__(clk)?buf_\d+$", cell.getMaster().getName())


def enable_source(gate):
    """The combinational cell that forms this gate's enable, or None.

    The enable may reach several gates (synthesis shares advance and a valid
    bit across lanes) and run through buffers that repair put in; every load
    on the way must be a gate's enable or such a buffer."""
    net = gate.findITerm("GATE").getNet()
    while net is not None and not list(net.getBTerms()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(drivers) != 1:
            return None
        for load in loads:
            cell = load.getInst()
            if load.getMTerm().getName() == "GATE" and cell.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp"):
                continue
            if not is_buffer(cell):
                return None
        cell = drivers[0].getInst()
        outputs = [iterm for iterm in cell.getITerms() if iterm.isOutputSignal()]
        if cell.getMaster().isSequential() or len(outputs) != 1:
            return None
        walked.add(cell.getName())
        if is_buffer(cell):
            net = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()][0].getNet()
            continue
        return cell
    return None


def give_enable(gate, source, x, y):
    """A copy of the enable's source cell beside the gate, driving it alone."""
    global enable_copies
    twin = odb.dbInst_create(block, source.getMaster(), f"{gate.getName().replace('.u_cell', '')}_enable.u_cell")
    for iterm in source.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            twin.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
    enable = new_net(f"{gate.getName().replace('.u_cell', '')}_enable")
    [output_pin] = [iterm for iterm in twin.getITerms() if iterm.isOutputSignal()]
    output_pin.connect(enable)
    gate.findITerm("GATE").disconnect()
    gate.findITerm("GATE").connect(enable)
    twin.setLocation(int(x), int(y))
    twin.setPlacementStatus("PLACED")
    enable_copies += 1


enable_copies = 0
walked = set()
for gate in gates:
    gate.swapMaster(gate_master)
    gated = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in gated.getITerms() if iterm.isInputSignal()]
    leaf_groups = groups(sinks, leaf_size, leaf_span)
    regions = groups(leaf_groups, gate_leaves, gate_span, point=centroid)
    base = gate.getName().replace(".u_cell", "")
    source = enable_source(gate) if len(regions) > 1 else None

    for index, region in enumerate(regions):
        copy = gate
        output = gated
        if index > 0:
            copy = odb.dbInst_create(block, gate_master, f"{base}_copy_{index}.u_cell")
            for iterm in gate.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
            output = new_net(f"{base}_copy_{index}_clk")
            copy.findITerm("GCLK").connect(output)
            for group in region:
                for sink in group:
                    sink.disconnect()
                    sink.connect(output)
        region_sinks = [sink for group in region for sink in group]
        x, y = centroid(region_sinks)
        copy.setLocation(int(x - gate_master.getWidth() / 2), int(y))
        copy.setPlacementStatus("PLACED")
        if source is not None:
            give_enable(copy, source, x, y)
        leaves = add_leaves(f"{base}_{index}", output, region, (x, y))
        report.append((copy.getName(), len(region_sinks), leaves))

# Sources and buffers of shared enables that the copies left without loads
removed = True
while removed:
    removed = False
    for name in sorted(walked):
        inst = block.findInst(name)
        if inst is None:
            continue
        [output] = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = output.getNet()
        if net is None or list(net.getBTerms()) or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed = True

# ------------------------------------------------------------------------------
# Stand-ins for sinks without a gate
# ------------------------------------------------------------------------------

for port_name, tree_net in roots.items():
    sinks = [iterm for iterm in tree_net.getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp")
             and iterm.getInst().getMaster().getName() != port_buffer.getName()
             and iterm.getInst().getName() != f"{port_name}_port_buffer"]
    flops = [sink for sink in sinks if not sink.getInst().getMaster().isBlock()]
    macro_pins = [sink for sink in sinks if sink.getInst().getMaster().isBlock()]

    for index, group in enumerate(groups(flops, leaf_size, leaf_span) if flops else []):
        name = f"{port_name}_ungated_{index}"
        stand_in_net = new_net(f"{name}_stand_in")
        x, y = centroid(group)
        new_buffer(small_buffer, f"{name}_stand_in_buffer", x, y, tree_net, stand_in_net)
        add_leaves(name, stand_in_net, [group])
        report.append((name, len(group), 1))

    # A macro clock pin gets its pair of buffers just outside its edge
    for sink in macro_pins:
        macro = sink.getInst()
        name = f"{macro.getName().replace('.u_macro', '')}_{sink.getMTerm().getName()}"
        box = macro.getBBox()
        x, y = pin_point(sink)
        if y <= box.yMin():
            y -= 20 * dbu
        elif y >= box.yMax():
            y += 10 * dbu
        elif x <= box.xMin():
            x -= 20 * dbu
        else:
            x += 20 * dbu
        stand_in_net = new_net(f"{name}_stand_in")
        leaf_net = new_net(f"{name}_leaf")
        sink.disconnect()
        sink.connect(leaf_net)
        new_buffer(small_buffer, f"{name}_stand_in_buffer", x, y, tree_net, stand_in_net)
        new_buffer(small_buffer, f"{name}_leaf_buffer", x, y, stand_in_net, leaf_net)
        report.append((name, 1, 1))

# ------------------------------------------------------------------------------
# Top trees
# ------------------------------------------------------------------------------

# Each top tree is cut by geometry, not by count: a region is halved at the
# middle of its taps' extent along its longer side. Each level of tree cells
# (TREE_CELL) halves its region a set number of times (TOP_TREE_SPLITS_<clock>,
# from the root down), so that every tap sits the same number of cells below
# the port buffer and each net stays inside its region. A cell stands at the
# middle of its taps' extent, not at their centroid: in revision 2 the 417
# queue gates pulled centroids south-east and left the framer and weight
# taps 1.1 ns later than the rest. A last-level region with more than
# TAP_FANOUT taps gets one cell for each group of at most that many, side by
# side under the same parent, so that no net of the tree drives a long star
# of taps. Cells that would fall on a macro stand just outside its edge.
tap_fanout = int(os.environ["TAP_FANOUT"])
tree_cell = db.findMaster(os.environ["TREE_CELL"])


def halves(points_items):
    """Split (point, item) pairs at the middle of their extent."""
    xs = [point[0] for point, _ in points_items]
    ys = [point[1] for point, _ in points_items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    middle = (min(xs) + max(xs)) / 2 if axis == 0 else (min(ys) + max(ys)) / 2
    low = [pair for pair in points_items if pair[0][axis] <= middle]
    high = [pair for pair in points_items if pair[0][axis] > middle]
    return [part for part in (low, high) if part]


def regions(points_items, splits):
    parts = [points_items]
    for _ in range(splits):
        parts = [half for part in parts for half in (halves(part) if len(part) > 1 else [part])]
    return parts


tree_counts = {}


def build_level(port_name, input_net, taps_with_points, splits, path):
    """Tree cells of one level below input_net; returns their count."""
    count = 0
    if not splits:
        items = [tap for _, tap in taps_with_points]
        groups_here = groups(items, tap_fanout, float("inf"))
        for index, group in enumerate(groups_here):
            net = new_net(f"{port_name}_tree_{path}_{index}")
            for tap in group:
                tap.disconnect()
                tap.connect(net)
            x, y = centroid(group)
            new_buffer(tree_cell, f"{port_name}_tree_buffer_{path}_{index}", x, y, input_net, net)
            count += 1
        return count
    for index, part in enumerate(regions(taps_with_points, splits[0])):
        net = new_net(f"{port_name}_tree_{path}{index}")
        x, y = middle([point for point, _ in part])
        count += 1 + build_level(port_name, net, part, splits[1:], f"{path}{index}")
        new_buffer(tree_cell, f"{port_name}_tree_buffer_{path}{index}", x, y, input_net, net)
    return count


for port_name, tree_net in roots.items():
    splits = [int(each) for each in os.environ[f"TOP_TREE_SPLITS_{port_name}"].split()]
    # Every tap needs an even count of inversions from the port
    port_inverts = db.findMaster(os.environ[f"PORT_CELL_{port_name}"]).findMTerm("Y") is not None
    if tree_cell.findMTerm("Y") and (len(splits) + port_inverts) % 2:
        raise SystemExit(f"{port_name}: {splits} gives an odd count of inverters from the port to a tap")
    taps = [iterm for iterm in tree_net.getITerms() if iterm.isInputSignal()]
    taps_with_points = [(pin_point(tap), tap) for tap in taps]
    root_net = new_net(f"{port_name}_tree_root")
    x, y = middle([point for point, _ in taps_with_points])
    tree_counts[port_name] = 1 + build_level(port_name, root_net, taps_with_points, splits, "")
    new_buffer(tree_cell, f"{port_name}_tree_root_buffer", x, y, tree_net, root_net)

# ------------------------------------------------------------------------------
# Copies of crowded and long-reaching tree cells
# ------------------------------------------------------------------------------

# At ss_100C_1v60 a clkinv_16 that drives eight clkinv_16 inputs (0.33 pF of
# pins) or two loads a millimetre apart (0.4 pF of wire) exceeds the slew
# limit. Such a cell is copied on its own input net, so that each copy
# drives part of the loads, and the count of cells to a tap stays the same.
# A net between inner levels that reaches further than TREE_SPLIT_SPAN
# (half-perimeter) gets a driver for each cluster of loads within
# TREE_CLUSTER_SPAN, all beside the original, so that each long branch has
# its own. Otherwise a cell with more
# than TREE_FANOUT tree cells as loads splits them by geometry, and each copy
# stands at its part's centroid. Nets are taken from the taps upwards, so
# that a cell sees the copies below it as loads.
tree_fanout = int(os.environ["TREE_FANOUT"])
tree_split_span = float(os.environ["TREE_SPLIT_SPAN"]) * dbu
tree_cluster_span = float(os.environ["TREE_CLUSTER_SPAN"]) * dbu


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def tree_loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster() == tree_cell]


def clusters(loads, span):
    """Loads near one another, each cluster cut to at most tree_fanout."""
    found = []
    for load in sorted(loads, key=pin_point):
        x, y = pin_point(load)
        for cluster in found:
            centre_x, centre_y = centroid(cluster)
            if abs(x - centre_x) + abs(y - centre_y) <= span:
                cluster.append(load)
                break
        else:
            found.append([load])
    return [part for cluster in found for part in groups(cluster, tree_fanout, float("inf"))]


depths = {}
for tree_net in roots.values():
    level = [tree_net]
    depth = 0
    while level:
        for net in level:
            depths[net.getName()] = (depth, net)
        level = [load.getInst().findITerm("Y").getNet() for net in level for load in tree_loads(net)]
        depth += 1

copies = 0
for depth, net in sorted(depths.values(), key=lambda pair: (-pair[0], pair[1].getName())):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = tree_loads(net)
    if net.getName() in [each.getName() for each in roots.values()]:
        continue
    if len(drivers) != 1 or drivers[0].getInst().getMaster() != tree_cell or len(loads) < 2:
        continue
    driver = drivers[0].getInst()
    driver_point = pin_point(drivers[0])
    inner = all(tree_loads(load.getInst().findITerm("Y").getNet()) for load in loads)
    if inner and half_perimeter([driver_point] + [pin_point(load) for load in loads]) > tree_split_span:
        parts = clusters(loads, tree_cluster_span)
        spots = [driver_point for part in parts]
    elif len(loads) > tree_fanout:
        parts = groups(loads, tree_fanout, float("inf"))
        spots = [centroid(part) for part in parts]
        x, y = outside_macros(*spots[0])
        driver.setLocation(int(x - tree_cell.getWidth() / 2), int(y))
    else:
        continue
    input_net = driver.findITerm("A").getNet()
    for index, part in enumerate(parts[1:], 1):
        copy_net = new_net(f"{net.getName()}_copy_{index}")
        for load in part:
            load.disconnect()
            load.connect(copy_net)
        x, y = spots[index]
        new_buffer(tree_cell, f"{driver.getName()}_copy_{index}", x, y, input_net, copy_net)
        copies += 1
    tree_counts[net.getName().split("_tree_")[0]] += len(parts) - 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

with open(f"{build}/reports/clock_leaves.txt", "w") as handle:
    handle.write(f"{'tap':64s} {'sinks':>6s} {'leaves':>7s}\n")
    for name, sinks, leaves in report:
        handle.write(f"{name:64s} {sinks:6d} {leaves:7d}\n")
    handle.write(f"{'taps':64s} {len(report):6d}\n")
    for port_name, count in tree_counts.items():
        handle.write(f"{port_name + ' top tree buffers':64s} {count:6d}\n")
    handle.write(f"{'tree cells copied':64s} {copies:6d}\n")
    handle.write(f"{'gate enable cells copied':64s} {enable_copies:6d}\n")

design.writeDb(f"{build}/leaves.odb")
