# ==============================================================================
# throttle_eco.py
# Throttle logic added to the routed base database
# ==============================================================================

import math
import os
import re
import sys
from itertools import product

import odb
from openroad import Design, Tech

base_path = os.environ["ECO_BASE_DB"]
edit_path = os.environ["ECO_EDIT_DB"]
report_dir = os.path.join(os.environ["BUILD_DIR"], "reports")

tech = Tech()
design = Design(tech)
design.readDb(base_path)
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells of the change
kit = "sky130_fd_sc_hd__"
flop_cell = kit + "sdfxtp_1"
strong_flop_cell = kit + "sdfxtp_4"
pin_buffer_cell = kit + "buf_8"
repeater_cell = kit + "buf_8"
repeater_span = 800.0
reset_buffer_cell = kit + "buf_4"
reset_reach = 100.0
macro_clearance = 15.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------


def fail(text):
    sys.exit(f"[ERROR] throttle ECO: {text}")


def one(items, what):
    """The single item of a query, or a stop naming what was sought."""
    items = list(items)
    if len(items) != 1:
        names = [name_of(item) for item in items][:6]
        fail(f"{what}: {len(items)} candidates {names}")
    return items[0]


def name_of(item):
    """Name of a cell, net or pin, for comparisons and messages."""
    if isinstance(item, odb.dbITerm):
        return f"{item.getInst().getName()}/{item.getMTerm().getName()}"
    return item.getName() if hasattr(item, "getName") else str(item)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def output_of(inst):
    return one([iterm for iterm in inst.getITerms() if iterm.isOutputSignal()], f"output of {inst.getName()}")


def inputs_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def driver_of(net):
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def loads_of(net):
    """Input pins of logic on net; antenna diodes drive nothing and are left out."""
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()
            and any(other.isOutputSignal() for other in iterm.getInst().getITerms())]


def is_buffer(inst):
    return re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", inst.getMaster().getName()) is not None


def is_inverter(inst):
    return re.search(r"__(inv|clkinv)_\d+$", inst.getMaster().getName()) is not None


def root(net):
    """The net that a chain of buffers repeats."""
    while True:
        driver = driver_of(net)
        if driver is None or not is_buffer(driver):
            return net
        net = inputs_of(driver)[0].getNet()


def source(net):
    """The net behind buffers and inverters, and whether it arrives inverted."""
    inverted = False
    while True:
        net = root(net)
        driver = driver_of(net)
        if driver is None or not is_inverter(driver):
            return net, inverted
        net = inputs_of(driver)[0].getNet()
        inverted = not inverted


def repeated(net):
    """Every net of the buffer tree that repeats net, net included."""
    nets = [net]
    for load in loads_of(net):
        if is_buffer(load.getInst()):
            nets += repeated(output_of(load.getInst()).getNet())
    return nets


def buffered_loads(net):
    """Loads of a net, followed through buffers."""
    loads = []
    for load in loads_of(net):
        if is_buffer(load.getInst()):
            loads += buffered_loads(output_of(load.getInst()).getNet())
        else:
            loads.append(load)
    return loads


def point_of(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_copy(net, point):
    """The net of net's buffer tree whose driver stands nearest to point."""
    def reach(candidate):
        driver = driver_of(candidate)
        return distance(point_of(driver), point) if driver is not None else math.inf
    return min(repeated(root(net)), key=lambda candidate: (reach(candidate), candidate.getName()))


def flop_output(pattern):
    """Q net of the one register whose name matches pattern."""
    flop = one([inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())
                and inst.getMaster().isSequential()], f"register {pattern}")
    return flop, flop.findITerm("Q").getNet()


# ------------------------------------------------------------------------------
# Cell functions from the kit's Liberty
# ------------------------------------------------------------------------------

# Each output pin's function, as a Python expression over its input pins
functions = {}
cell_name = None
pin_name = None
with open(os.environ["SLOW_LIB"]) as liberty:
    for line in liberty:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell_name = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin_name = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell_name is not None:
            text = match.group(1)
            if re.search(r"[\^']", text):
                continue
            text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            functions.setdefault(cell_name, {})[pin_name] = compile(text, cell_name, "eval")


class Unassigned(Exception):
    pass


def evaluate(net, values, depth=0):
    """Value of a net from the values of its cone's leaves (root nets)."""
    net = root(net)
    if net.getName() in values:
        return values[net.getName()]
    driver = driver_of(net)
    if driver is None or driver.getMaster().isSequential() or depth > 24:
        raise Unassigned(net.getName())
    output = output_of(driver).getMTerm().getName()
    function = functions.get(driver.getMaster().getName(), {}).get(output)
    if function is None:
        raise Unassigned(net.getName())
    pins = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values, depth + 1) for iterm in inputs_of(driver)}
    return bool(eval(function, {}, pins))


def leaves(net, cut, found=None, depth=0):
    """Root nets where the cone of net ends: cut nets, registers and ports."""
    found = set() if found is None else found
    net = root(net)
    driver = driver_of(net)
    if net.getName() in cut or driver is None or driver.getMaster().isSequential() or depth > 24:
        found.add(net.getName())
        return found
    for iterm in inputs_of(driver):
        leaves(iterm.getNet(), cut, found, depth + 1)
    return found


def truth(net, names):
    """Truth table of net over the named leaves, or None where more decide it."""
    table = {}
    for bits in product((False, True), repeat=len(names)):
        try:
            table[bits] = evaluate(net, dict(zip(names, bits)))
        except Unassigned:
            return None
    return table


# ------------------------------------------------------------------------------
# Snapshot and filler
# ------------------------------------------------------------------------------

before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in block.getInsts()}

# Filler leaves the free sites to the new cells; the route step fills again
fill_cells = os.environ.get("FILL_CELLS", "").split()
fillers = [inst for inst in block.getInsts() if inst.getMaster().getName() in fill_cells]
for inst in fillers:
    odb.dbInst_destroy(inst)
for name in [name for name, (kind, _) in before.items() if kind in fill_cells]:
    del before[name]

# ------------------------------------------------------------------------------
# Query: the advance decision
# ------------------------------------------------------------------------------

# inv_ready reaches the decision through buffers only, and the decision is
# the first cell that combines it: a NOR of inv_ready and !out_full, whose
# output is !advance
ready_net = block.findBTerm("inv_ready").getNet()
decision_pin = one(buffered_loads(ready_net), "logic cell reading inv_ready")
decision = decision_pin.getInst()
if not re.search(r"__nor2_\d+$", decision.getMaster().getName()):
    fail(f"decision {decision.getName()} is a {decision.getMaster().getName()}, not a NOR2")
full_pin = one([iterm for iterm in inputs_of(decision) if name_of(iterm) != name_of(decision_pin)],
               "decision side input")

_, out_full_net = flop_output(r"u_readout\.out_full\$.*")
ready_name = root(ready_net).getName()
full_name = root(out_full_net).getName()
table = truth(output_of(decision).getNet(), [ready_name, full_name])
if table is None or any(table[(ready, full)] != (not (ready or not full)) for ready, full in table):
    fail(f"decision {decision.getName()} does not give !(inv_ready | !out_full)")

# ------------------------------------------------------------------------------
# Query: inv_valid and the core reset
# ------------------------------------------------------------------------------

# inv_valid = out_full & !core_rst comes from the first logic cell ahead of
# its output buffers, and also gates inv_data and inv_last; its input that
# is not out_full is the core reset
valid_net = block.findBTerm("inv_valid").getNet()
valid_cell = driver_of(root(valid_net))
if valid_cell is None or not re.search(r"__nor2_\d+$", valid_cell.getMaster().getName()):
    fail("the cell ahead of the inv_valid buffers is not a NOR2")
valid_inputs = inputs_of(valid_cell)
reset_pin = one([iterm for iterm in valid_inputs if truth(iterm.getNet(), [full_name]) is None],
                "inv_valid input other than out_full")
reset_net = root(reset_pin.getNet())
table = truth(output_of(valid_cell).getNet(), [full_name, reset_net.getName()])
if table is None or any(table[(full, reset)] != (full and not reset) for full, reset in table):
    fail(f"{valid_cell.getName()} does not give out_full & !core_rst")

# ------------------------------------------------------------------------------
# Query: the status group
# ------------------------------------------------------------------------------

status_names = ["overrun", "tag", "lost"]
status_flops = [flop_output(rf"u_regs\.status_{name}\$.*")[0] for name in status_names]
status_leaf = one({flop.findITerm("CLK").getNet().getName() for flop in status_flops}, "status clock leaf")
status_leaf = block.findNet(status_leaf)
leaf_buffer = driver_of(status_leaf)
status_gate = driver_of(inputs_of(leaf_buffer)[0].getNet())
if status_gate is None or "sdlclkp" not in status_gate.getMaster().getName():
    fail("the status leaf buffer is not driven by a clock gate")
status_enable = status_gate.findITerm("GATE").getNet()

# New registers take their RTL names and the suffix that synthesis gives
# the status bits, which reset in the same way
register_suffix = status_flops[0].getName().split("$", 1)[1]

# Write strobe: in each bit's next state, the cell that reads that bit of
# the captured write data takes the strobe as its other input, and all
# three bits share it
strobes = set()
wdata_nets = {}
for bit, flop in enumerate(status_flops):
    _, wdata_net = flop_output(rf"u_regport\.captured_wdata\\?\[{bit}\\?\]\$.*")
    wdata_nets[bit] = root(wdata_net)
    cone = [root(flop.findITerm("D").getNet())]
    readers = []
    seen = set()
    while cone:
        net = cone.pop()
        driver = driver_of(net)
        if net.getName() in seen or driver is None or driver.getMaster().isSequential():
            continue
        seen.add(net.getName())
        if any(name_of(source(iterm.getNet())[0]) == name_of(wdata_nets[bit]) for iterm in inputs_of(driver)):
            readers.append(driver)
            continue
        cone += [root(iterm.getNet()) for iterm in inputs_of(driver)]
    reader = one(readers, f"reader of captured_wdata[{bit}] in STATUS bit {bit}")
    beside = [iterm for iterm in inputs_of(reader)
              if name_of(source(iterm.getNet())[0]) != name_of(wdata_nets[bit])]
    # In an AND-OR cell (a21oi, a211oi and the like) the strobe is the data
    # bit's partner in its AND term: the input of the same letter (A1 with A2)
    if len(beside) > 1:
        beside_pins = {iterm.getMTerm().getName() for iterm in beside}
        data_pin = one([iterm for iterm in inputs_of(reader) if iterm.getMTerm().getName() not in beside_pins],
                       f"captured_wdata[{bit}] pin of {reader.getName()}").getMTerm().getName()
        term = re.fullmatch(r"([A-Z])\d", data_pin)
        beside = [iterm for iterm in beside
                  if term and re.fullmatch(rf"{term.group(1)}\d", iterm.getMTerm().getName())]
    others = [root(iterm.getNet()) for iterm in beside]
    strobes.add(one(others, f"strobe beside captured_wdata[{bit}]").getName())
strobe_net = block.findNet(one(sorted(strobes), "STATUS write strobe"))

# The strobe's active level is the one at which a write of 1 clears a set
# bit that no event holds, while at the other level the bit stays
flop = status_flops[1]
flop_next = flop.findITerm("D").getNet()
held = {reset_net.getName(): False, wdata_nets[1].getName(): True, flop.findITerm("Q").getNet().getName(): True}
cut = set(held) | {strobe_net.getName()}
events = [name for name in leaves(flop_next, cut) if name not in cut]


def next_status(level):
    values = {name: False for name in events}
    values.update(held)
    values[strobe_net.getName()] = level
    return evaluate(flop_next, values)


active = one([level for level in (False, True) if not next_status(level) and next_status(not level)],
             f"clearing level of {strobe_net.getName()}")

# ------------------------------------------------------------------------------
# Query: the STATUS read select and the returned word's bit 3
# ------------------------------------------------------------------------------

_, we_net = flop_output(r"u_regport\.captured_we\$.*")
we_name = root(we_net).getName()
address_names = [root(flop_output(rf"u_regport\.captured_addr\\?\[{bit}\\?\]\$.*")[1]).getName() for bit in range(8)]

word0, _ = flop_output(r"u_regport\.core_word\\?\[0\\?\]\$.*")
word3, _ = flop_output(r"u_regport\.core_word\\?\[3\\?\]\$.*")
overrun_q = status_flops[0].findITerm("Q").getNet()

# Cells of core_word[0]'s next state, from the cell where status_overrun
# enters down to the register; their other inputs are select candidates
word0_cone = {}
pending = [root(word0.findITerm("D").getNet())]
while pending:
    net = pending.pop()
    driver = driver_of(net)
    if net.getName() in word0_cone or driver is None or driver.getMaster().isSequential():
        continue
    word0_cone[net.getName()] = driver
    pending += [root(iterm.getNet()) for iterm in inputs_of(driver)]
entry = one([cell for cell in word0_cone.values()
             if any(name_of(source(iterm.getNet())[0]) == name_of(overrun_q) for iterm in inputs_of(cell))],
            "cell reading status_overrun")
path = [entry]
while name_of(root(output_of(path[-1]).getNet())) != name_of(root(word0.findITerm("D").getNet())):
    path.append(one([load.getInst() for load in buffered_loads(output_of(path[-1]).getNet())
                     if root(output_of(load.getInst()).getNet()).getName() in word0_cone], "path to core_word[0]"))

select_names = [we_name] + address_names


def status_select(bits):
    return not any(bits[1:])


def status_read(bits):
    return not bits[0] and not any(bits[1:])


path_names = {cell.getName() for cell in path}
matches = {}
for cell in path[1:]:
    for iterm in inputs_of(cell):
        net = root(iterm.getNet())
        if net.getName() in word0_cone and word0_cone[net.getName()].getName() in path_names:
            continue
        table = truth(net, select_names)
        if table is None:
            continue
        for kind, wanted in (("address", status_select), ("read", status_read)):
            for inverted in (False, True):
                if all(table[bits] == (wanted(bits) != inverted) for bits in table):
                    matches[net.getName()] = (net, kind, inverted)
select_net, select_kind, select_inverted = matches[one(sorted(matches), "STATUS read select")]

# Bit 3's next state leaves one cell, whose buffers reach core_word[3] alone
word3_net = root(word3.findITerm("D").getNet())
word3_cell = driver_of(word3_net)
if word3_cell is None or [name_of(load.getInst()) for load in buffered_loads(word3_net)] != [word3.getName()]:
    fail("core_word[3]'s next state is shared with other loads")

# ------------------------------------------------------------------------------
# Query: clock leaf and scan neighbours
# ------------------------------------------------------------------------------

decision_point = point_of(decision)
ungated_leaves = [net for net in block.getNets() if re.fullmatch(r"clk_ungated_\d+_leaf_\d+", net.getName())]
if not ungated_leaves:
    fail("no ungated clock leaf")
throttle_leaf = min(ungated_leaves, key=lambda net: (distance(point_of(driver_of(net)), decision_point), net.getName()))
throttle_point = point_of(driver_of(throttle_leaf))


def scan_link(flop):
    """The pin that flop's Q reaches in its chain, or None at a chain end."""
    links = [load for load in buffered_loads(flop.findITerm("Q").getNet()) if load.getMTerm().getName() == "SCD"]
    return links[0] if len(links) == 1 else None


def scan_neighbour(leaf, point):
    """The flop on leaf nearest point that can take a follower in its chain."""
    flops = [load.getInst() for load in loads_of(leaf) if load.getInst().findITerm("SCD") is not None]
    flops = [flop for flop in flops if "first_stage" not in flop.getName() and scan_link(flop) is not None]
    if not flops:
        fail(f"no scan flop on {leaf.getName()} to follow")
    return min(flops, key=lambda flop: (distance(point_of(flop), point), flop.getName()))


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

added = []
removed = []
touched = set()


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    touched.add(name)
    return net


def new_cell(kind, name, pins, point):
    """A cell of master kind, its pins on the given nets, placed at point."""
    if block.findInst(name) is not None:
        fail(f"cell {name} exists already")
    inst = odb.dbInst_create(block, master(kind), name)
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    place(inst, point)
    added.append(inst)
    return inst


macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def place(inst, point):
    """Origin near point, outside every macro; legalized later."""
    x, y = point
    clearance = macro_clearance * dbu
    for box in macro_boxes:
        x_low, x_high = box.xMin() - clearance, box.xMax() + clearance
        y_low, y_high = box.yMin() - clearance, box.yMax() + clearance
        if x_low < x < x_high and y_low < y < y_high:
            _, x, y = min([(x - x_low, x_low, y), (x_high - x, x_high, y), (y - y_low, x, y_low), (y_high - y, x, y_high)])
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y))
    inst.setPlacementStatus("PLACED")


def replace(old, kind, name, pins):
    """A cell of another function on old's site and output net."""
    output_net = output_of(old).getNet()
    x, y = old.getLocation()
    orient = old.getOrient()
    for iterm in old.getITerms():
        if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
    removed.append((old.getName(), old.getMaster().getName()))
    odb.dbInst_destroy(old)
    inst = new_cell(kind, name, dict(pins, **{output_pin(kind): output_net}), (x, y))
    inst.setOrient(orient)
    inst.setLocation(x, y)
    return inst


def output_pin(kind):
    return one([term for term in master(kind).getMTerms() if term.getIoType() == "OUTPUT"], f"output of {kind}").getName()


def drive(net, start, end, name, first=1, last=False):
    """Repeaters on net from start to end, one for every repeater_span um;
    with first at 0, the first one stands beside the driver, and with last,
    a repeater stands beside the loads at end, so that the long wire ends
    in its input and not in a small gate."""
    steps = math.ceil(distance(start, end) / (repeater_span * dbu))
    points = [(step, step / steps) for step in range(first, steps)]
    if last:
        points.append((steps, 1.0))
    for step, fraction in points:
        point = (start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))
        repeated_net = new_net(f"{name}_{step}")
        for load in list(loads_of(net)):
            load.disconnect()
            load.connect(repeated_net)
        new_cell(repeater_cell, f"{name}_repeater_{step}", {"A": net, "X": repeated_net}, point)
        net = repeated_net
    return net


def reset_near(point, name):
    """The core reset for new cells at point: the copy whose driver stands
    nearest, through a buffer beside that driver when the wire would be
    long, so that the base net keeps its slew."""
    copy = nearest_copy(reset_net, point)
    driver_point = point_of(driver_of(copy))
    if distance(driver_point, point) <= reset_reach * dbu:
        return copy
    buffered = new_net(name)
    new_cell(reset_buffer_cell, f"{name}_buffer", {"A": copy, "X": buffered}, driver_point)
    return buffered


# Throttle input, buffered at its pin on the south edge and repeated to the
# flops beside the ungated leaf nearest the decision
spare_port = block.findBTerm("spare_in[0]")
spare_net = spare_port.getNet()
if spare_net is None or loads_of(spare_net):
    fail("spare_in[0] is not an unread input")
box = spare_port.getBBox()
pin_point = ((box.xMin() + box.xMax()) / 2, block.getCoreArea().yMin())
throttle_pin = new_net("throttle_pin")
new_cell(pin_buffer_cell, "throttle_pin_buffer", {"A": spare_net, "X": throttle_pin}, pin_point)

# Throttle registers
throttle_in = new_net("throttle_in")
throttle_phase = new_net("u_ctrl.throttle_phase")
throttle_in_next = new_net("u_ctrl.throttle_in_next")
throttle_phase_next = new_net("u_ctrl.throttle_phase_next")
reset_near_throttle = reset_near(throttle_point, "u_ctrl.throttle_reset")
new_cell(kit + "nor2b_1", "u_ctrl.throttle_in_logic",
         {"A": reset_near_throttle, "B_N": throttle_pin, "Y": throttle_in_next}, throttle_point)
new_cell(kit + "nor3b_1", "u_ctrl.throttle_phase_logic",
         {"A": reset_near_throttle, "B": throttle_phase, "C_N": throttle_in, "Y": throttle_phase_next}, throttle_point)
# throttle_in reaches the status group too, so its flop has the larger drive
throttle_flops = []
for name, kind, data, output in (("throttle_in", strong_flop_cell, throttle_in_next, throttle_in),
                                 ("throttle_phase", flop_cell, throttle_phase_next, throttle_phase)):
    throttle_flops.append(new_cell(kind, f"u_ctrl.{name}${register_suffix}",
                                   {"D": data, "Q": output, "CLK": throttle_leaf}, throttle_point))
# The last repeater stands beside the throttle register's NOR2B: on run 35
# the 480 um met4 run from the last span repeater into its small input took
# 15 antenna diodes in four rounds of the diode step
drive(throttle_pin, pin_point, throttle_point, "throttle_pin", last=True)

# Throttle terms: throttle_ok = !throttle_in | throttle_phase for the
# decision, and its complement for inv_valid
throttle_ok = new_net("u_ctrl.throttle_ok")
throttle_stop = new_net("u_readout.throttle_stop")
new_cell(kit + "nand2b_4", "u_ctrl.throttle_ok_logic",
         {"A_N": throttle_phase, "B": throttle_in, "Y": throttle_ok}, throttle_point)
new_cell(kit + "and2b_4", "u_readout.throttle_stop_logic",
         {"A_N": throttle_phase, "B": throttle_in, "X": throttle_stop}, throttle_point)

# The decision becomes !((inv_ready | !out_full) & throttle_ok) in one
# cell, so inv_ready still passes a single gate. The largest o21ai drives
# about half of what the NOR2 drove, so each load of the decision gets a
# copy of its own, and a copy then sees a third of the old load.
decision_name = decision.getName()
decision_net = output_of(decision).getNet()
decision_loads = sorted(loads_of(decision_net), key=name_of)
decision_inputs = {"A1": decision_pin.getNet(), "A2": full_pin.getNet(), "B1": throttle_ok}
replace(decision, kit + "o21ai_4", "u_ctrl.advance_logic", decision_inputs)
for index, load in enumerate(decision_loads[1:], 1):
    copy_net = new_net(f"u_ctrl.advance_n_{index}")
    load.disconnect()
    load.connect(copy_net)
    new_cell(kit + "o21ai_4", f"u_ctrl.advance_logic_{index}", dict(decision_inputs, Y=copy_net), decision_point)
drive(throttle_ok, throttle_point, decision_point, "throttle_ok", first=0)

# inv_valid = out_full & !core_rst & throttle_ok, and with it inv_data and
# inv_last. The throttle joins the NOR's reset input, so that the path
# from out_full keeps its cells (a NOR3 in its place cost 0.85 ns there).
valid_point = point_of(valid_cell)
valid_name = valid_cell.getName()
valid_stop = new_net("u_readout.inv_valid_stop")
reset_input = reset_pin.getNet()
reset_pin.disconnect()
reset_pin.connect(valid_stop)
new_cell(kit + "or2_4", "u_readout.inv_valid_stop_logic",
         {"A": reset_input, "B": throttle_stop, "X": valid_stop}, valid_point)
drive(throttle_stop, throttle_point, valid_point, "throttle_stop", first=0)

# STATUS bit 3 in the status group: set by throttle_in, cleared by a write
# of 1 in bit 3, on the status gate, whose enable now takes throttle_in too.
# The status group's loads take throttle_in on a branch of their own, from a
# repeater beside the throttle register, repeated to them: on run 40 the
# register stood 840 um from the group, and its Q drove 1.16 ns of slew
# into the group's gates at the slow corner.
status_point = point_of(status_flops[0])
status_in = new_net("u_regs.throttle_in_status")
new_cell(repeater_cell, "throttle_status_repeater_0", {"A": throttle_in, "X": status_in}, throttle_point)
status_throttle = new_net("u_regs.status_throttle")
status_keep = new_net("u_regs.status_throttle_keep")
status_hold = new_net("u_regs.status_throttle_hold")
status_next = new_net("u_regs.status_throttle_next")
_, wdata3 = flop_output(r"u_regport\.captured_wdata\\?\[3\\?\]\$.*")
wdata3 = nearest_copy(wdata3, status_point)
strobe = nearest_copy(strobe_net, status_point)
if active:
    new_cell(kit + "nand2_1", "u_regs.status_throttle_clear",
             {"A": strobe, "B": wdata3, "Y": status_keep}, status_point)
else:
    new_cell(kit + "nand2b_1", "u_regs.status_throttle_clear",
             {"A_N": strobe, "B": wdata3, "Y": status_keep}, status_point)
new_cell(kit + "a21oi_1", "u_regs.status_throttle_hold_logic",
         {"A1": status_throttle, "A2": status_keep, "B1": status_in, "Y": status_hold}, status_point)
new_cell(kit + "nor2_1", "u_regs.status_throttle_logic",
         {"A": reset_near(status_point, "u_regs.status_throttle_reset"), "B": status_hold, "Y": status_next},
         status_point)
status_flop = new_cell(flop_cell, f"u_regs.status_throttle${register_suffix}",
                       {"D": status_next, "Q": status_throttle, "CLK": status_leaf}, status_point)

enable_point = point_of(status_gate)
gate_enable = new_net("u_regs.status_enable_throttle")
status_gate.findITerm("GATE").disconnect()
status_gate.findITerm("GATE").connect(gate_enable)
new_cell(kit + "or2_2", "u_regs.status_enable_logic",
         {"A": status_enable, "B": status_in, "X": gate_enable}, enable_point)
drive(status_in, throttle_point, status_point, "throttle_status", last=True)

# Read: core_word[3] takes THROTTLE when STATUS is read
read_point = point_of(word3_cell)
status_word = new_net("u_regs.status_throttle_read")
we_near = nearest_copy(we_net, read_point)
select_near = nearest_copy(select_net, read_point)
read_kinds = {
    ("address", False): (kit + "and3b_1", {"A_N": we_near, "B": select_near, "C": status_throttle, "X": status_word}),
    ("address", True): (kit + "nor3b_1", {"A": select_near, "B": we_near, "C_N": status_throttle, "Y": status_word}),
    ("read", False): (kit + "and2_1", {"A": select_near, "B": status_throttle, "X": status_word}),
    ("read", True): (kit + "nor2b_1", {"A": select_near, "B_N": status_throttle, "Y": status_word}),
}
kind, pins = read_kinds[(select_kind, select_inverted)]
new_cell(kind, "u_regs.status_throttle_select", pins, read_point)
word3_old = new_net("u_regport.core_word_3_base")
output_of(word3_cell).disconnect()
output_of(word3_cell).connect(word3_old)
new_cell(kit + "or2_2", "u_regport.core_word_3_logic", {"A": word3_old, "B": status_word, "X": word3_net}, read_point)

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop follows a flop of its own leaf in that flop's chain, with
# that flop's scan enable: Q of the one before to SCD, Q to the next SCD
chains = []
for leaf, flops in ((throttle_leaf, throttle_flops), (status_leaf, [status_flop])):
    leader = scan_neighbour(leaf, point_of(flops[0]))
    link = scan_link(leader)
    feed = link.getNet()
    link.disconnect()
    for flop in flops:
        flop.findITerm("SCD").connect(feed)
        flop.findITerm("SCE").connect(leader.findITerm("SCE").getNet())
        touched.update({feed.getName(), leader.findITerm("SCE").getNet().getName()})
        feed = flop.findITerm("Q").getNet()
    link.connect(feed)
    chains.append((leader.getName(), [flop.getName() for flop in flops], link.getInst().getName()))

# ------------------------------------------------------------------------------
# Legalize the new cells alone
# ------------------------------------------------------------------------------

design.evalTclString(f"set_placement_padding -masters {os.environ.get('TIE_CELL', kit + 'conb_1')} -left 1 -right 1")
added_names = {inst.getName() for inst in added}
locked = []
for inst in block.getInsts():
    if inst.getName() not in added_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
design.evalTclString("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
design.evalTclString("global_connect")

# The base may carry placement faults of its own (a tie cell's padding), so
# only faults that name a new cell stop the change
os.makedirs(report_dir, exist_ok=True)
placement_report = os.path.join(report_dir, "eco_placement.rpt")
if os.path.exists(placement_report):
    os.remove(placement_report)
design.evalTclString(f"catch {{check_placement -verbose -report_file {placement_report}}}")
if os.path.exists(placement_report):
    with open(placement_report) as handle:
        faults = handle.read()
    misplaced = sorted(name for name in added_names if f'"{name}"' in faults or f" {name}" in faults)
    if misplaced:
        fail(f"new cells placed illegally: {misplaced}")

# ------------------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------------------

moved = [name for name, (kind, location) in before.items()
         if block.findInst(name) is not None and block.findInst(name).getLocation() != location]
resized = [name for name, (kind, location) in before.items()
           if block.findInst(name) is not None and block.findInst(name).getMaster().getName() != kind]

with open(os.path.join(report_dir, "eco_cells.txt"), "w") as report:
    report.write(f"{'cells_added':24s} {len(added):6d}\n")
    report.write(f"{'cells_removed':24s} {len(removed):6d}\n")
    report.write(f"{'cells_moved':24s} {len(moved):6d}\n")
    report.write(f"{'cells_resized':24s} {len(resized):6d}\n")
    report.write(f"{'nets_touched':24s} {len(touched):6d}\n")
    report.write(f"{'fillers_removed':24s} {len(fillers):6d}\n")
    report.write("\nqueries\n")
    report.write(f"  decision         {decision_name} -> u_ctrl.advance_logic and {len(decision_loads) - 1} copies\n")
    report.write(f"  inv_valid        {valid_name}, reset input through u_readout.inv_valid_stop_logic\n")
    report.write(f"  core reset       {reset_net.getName()}\n")
    report.write(f"  status gate      {status_gate.getName()} enable {status_enable.getName()}\n")
    report.write(f"  write strobe     {strobe_net.getName()} active {'high' if active else 'low'}\n")
    report.write(f"  read select      {select_net.getName()} ({select_kind}, {'low' if select_inverted else 'high'})\n")
    report.write(f"  word bit 3       {word3_cell.getName()}\n")
    report.write(f"  throttle leaf    {throttle_leaf.getName()}\n")
    for leader, flops, follower in chains:
        report.write(f"  scan             {leader} -> {' -> '.join(flops)} -> {follower}\n")
    report.write("\nadded\n")
    for inst in added:
        x, y = inst.getLocation()
        report.write(f"  {inst.getName():48s} {inst.getMaster().getName():28s} {x / dbu:9.2f} {y / dbu:9.2f}\n")
    report.write("\nremoved\n")
    for name, kind in removed:
        report.write(f"  {name:48s} {kind}\n")
    for title, names in (("moved", moved), ("resized", resized)):
        report.write(f"\n{title}\n")
        for name in names:
            report.write(f"  {name}\n")
    report.write("\nnets touched\n")
    for name in sorted(touched):
        report.write(f"  {name}\n")

with open(os.path.join(report_dir, "eco_nets.txt"), "w") as listing:
    for name in sorted(touched):
        if block.findNet(name) is not None:
            listing.write(f"{name}\n")

design.writeDb(edit_path)
print(f"throttle ECO: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
      f"{len(touched)} nets touched")
