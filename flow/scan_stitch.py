# ==============================================================================
# scan_stitch.py
# Scan chains stitched by placement, one set per clock
# ==============================================================================

import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
source = os.environ.get("PLACED_DB", f"{build}/place.odb")

tech = Tech()
design = Design(tech)
design.readDb(source)
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Chains by clock: 0 to 6 on clk, 7 on clk_reg
chain_sets = {"clk": range(0, 7), "clk_reg": range(7, 8)}

# Height of one band of the serpentine order, in um
band_height = 60.0

port_buffer = db.findMaster(os.environ["PORT_BUFFER"])

# ------------------------------------------------------------------------------
# Flops by clock root
# ------------------------------------------------------------------------------


def clock_root(net):
    """Follow a clock net up through gates and buffers to its port."""
    while net is not None:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


flops = {clock: [] for clock in chain_sets}
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root not in flops:
        sys.exit(f"flop {inst.getName()} has no clock root among {list(chain_sets)}")
    flops[root].append(inst)

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A synchronizer's second stage follows its first stage in the chain, so no
# chain ends on a first stage and a first stage feeds only its own successor.
second_of = {}
for inst in block.getInsts():
    name = inst.getName()
    if "first_stage" in name and inst.findITerm("SCD") is not None:
        partner = block.findInst(name.replace("first_stage", "second_stage"))
        if partner is None:
            sys.exit(f"synchronizer {name} has no second stage")
        second_of[name] = partner
followers = {partner.getName() for partner in second_of.values()}


def serpentine(insts):
    """Bands of fixed height from the south, x ascending and descending in turn."""
    def key(inst):
        x, y = inst.getLocation()
        band = int(y / dbu // band_height)
        return (band, x if band % 2 == 0 else -x)
    ordered = []
    for inst in sorted((inst for inst in insts if inst.getName() not in followers), key=key):
        ordered.append(inst)
        if inst.getName() in second_of:
            ordered.append(second_of[inst.getName()])
    return ordered


def split(ordered, count):
    """Cut an ordered list into count balanced runs, never after a first stage."""
    chains = []
    start = 0
    for index in range(count):
        end = round((index + 1) * len(ordered) / count)
        if 0 < end < len(ordered) and ordered[end - 1].getName() in second_of:
            end += 1
        chains.append(ordered[start:end])
        start = end
    return chains

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------


def port_net(name):
    port = block.findBTerm(name)
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        port.connect(net)
    return port, net


def input_buffer(number):
    """A buffer at scan_in, placed on its pin for legalization later."""
    port, net = port_net(f"scan_in[{number}]")
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    buffer = odb.dbInst_create(block, port_buffer, f"scan_in_buffer_{number}")
    buffer.findITerm("A").connect(net)
    output = odb.dbNet_create(block, f"scan_in_{number}_buffered")
    buffer.findITerm("X").connect(output)
    box = port.getBBox()
    buffer.setLocation(box.xMin(), box.yMin())
    buffer.setPlacementStatus("PLACED")
    return output


def output_driver(number):
    """Input of the buffer at scan_out, freed from its constant."""
    port, net = port_net(f"scan_out[{number}]")
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"scan_out[{number}] has {len(drivers)} drivers")
    buffer_input = drivers[0].getInst().findITerm("A")
    if buffer_input is None:
        sys.exit(f"scan_out[{number}] is not driven by a buffer")
    constant = buffer_input.getNet()
    buffer_input.disconnect()

    # The tie cell goes when the constant has no other load
    if constant is not None and not list(constant.getBTerms()):
        loads = [iterm for iterm in constant.getITerms() if not iterm.isOutputSignal()]
        ties = [iterm.getInst() for iterm in constant.getITerms() if iterm.isOutputSignal()]
        if not loads:
            for tie in ties:
                if all(iterm.getNet() in (None, constant) for iterm in tie.getITerms()
                       if iterm.isOutputSignal()):
                    odb.dbInst_destroy(tie)
            odb.dbNet_destroy(constant)
    return buffer_input


# ------------------------------------------------------------------------------
# Chain ends at their ports
# ------------------------------------------------------------------------------

# Each chain ends on the free flop nearest its scan_out pin, so that the
# path to the port is short. The serpentine alone left chain 5 ending in
# lane 1, ten buffers from its pin, with the design's worst setup slack.
def pin_point(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_flop(insts, point):
    def distance(inst):
        x, y = inst.getLocation()
        return abs(x - point[0]) + abs(y - point[1])
    candidates = [inst for inst in insts
                  if inst.getName() not in second_of and inst.getName() not in followers]
    if not candidates:
        sys.exit(f"no flop can end a chain at {point}")
    return min(candidates, key=lambda inst: (distance(inst), inst.getName()))


chain_ends = {}
for clock, numbers in chain_sets.items():
    remaining = list(flops[clock])
    for number in numbers:
        end = nearest_flop(remaining, pin_point(f"scan_out[{number}]"))
        remaining.remove(end)
        chain_ends[number] = end
    flops[clock] = remaining

scan_enable = block.findBTerm("scan_en").getNet()
listing = []
for clock, numbers in chain_sets.items():
    for number, body in zip(numbers, split(serpentine(flops[clock]), len(numbers))):
        chain = body + [chain_ends[number]]
        previous = input_buffer(number)
        length = 0.0
        last_point = None
        for inst in chain:
            scan_data = inst.findITerm("SCD")
            scan_data.disconnect()
            scan_data.connect(previous)
            enable = inst.findITerm("SCE")
            if enable.getNet() is None:
                enable.connect(scan_enable)
            output = inst.findITerm("Q").getNet()
            if output is None:
                output = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
                inst.findITerm("Q").connect(output)
            previous = output
            point = inst.getLocation()
            if last_point is not None:
                length += (abs(point[0] - last_point[0]) + abs(point[1] - last_point[1])) / dbu
            last_point = point
        output_driver(number).connect(previous)
        listing.append((number, clock, chain, length))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

with open(f"{build}/reports/scan_chains.txt", "w") as report:
    report.write(f"{'chain':>5}  {'clock':8} {'flops':>6} {'length_um':>10}  first / last\n")
    for number, clock, chain, length in listing:
        report.write(f"{number:5d}  {clock:8} {len(chain):6d} {length:10.0f}  "
                     f"{chain[0].getName()} / {chain[-1].getName()}\n")
    report.write(f"{'total':>5}  {'':8} {sum(len(entry[2]) for entry in listing):6d}\n")
    for number, clock, chain, length in listing:
        report.write(f"\nchain {number} ({clock})\n")
        for position, inst in enumerate(chain):
            report.write(f"  {position:5d}  {inst.getName()}\n")

for number, clock, chain, length in listing:
    if chain[-1].getName() in second_of:
        sys.exit(f"chain {number} ends on the first stage {chain[-1].getName()}")

design.writeDb(f"{build}/stitch.odb")
