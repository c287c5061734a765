# ==============================================================================
# scan_swap.py
# Replace every flip-flop by its muxed-D scan twin
# ==============================================================================

import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/synth.odb")
db = design.getDb()
block = design.getBlock()

masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

# Scan enable from the top port
scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, "scan_en")
    block.findBTerm("scan_en").connect(scan_enable)

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

flop = re.compile(r"^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$")
swapped = Counter()
missing = Counter()

for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    twin = masters.get(f"sky130_fd_sc_hd__s{match.group(1)}_{match.group(2)}")
    if twin is None:
        missing[inst.getMaster().getName()] += 1
        continue

    name = inst.getName()
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            nets[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SCE").connect(scan_enable)

    # Until the chains are stitched, each flop shifts its own output
    output = nets.get("Q") or nets.get("Q_N") or nets["D"]
    scan_flop.findITerm("SCD").connect(output)

    swapped[twin.getName()] += 1

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop. Left as one net of about 17,000 pins, its
# Steiner tree stalled the resizer inside timing-driven global placement
# for over half an hour. Each group of flops on one clock net, in runs of
# at most SCAN_ENABLE_LEAF, gets a leaf buffer, and the leaf buffers hang
# in runs of at most SCAN_ENABLE_BRANCH on branch buffers at scan_en. The
# placer then puts each leaf beside its group, as the clock gate's flops
# are placed together.
enable_buffer = masters[os.environ["SCAN_ENABLE_BUFFER"]]
leaf_size = int(os.environ["SCAN_ENABLE_LEAF"])
branch_size = int(os.environ["SCAN_ENABLE_BRANCH"])


def runs(items, size):
    return [items[start:start + size] for start in range(0, len(items), size)]


def enable_buffer_on(name, input_net, loads):
    net = odb.dbNet_create(block, f"{name}_net")
    for load in loads:
        load.disconnect()
        load.connect(net)
    buffer = odb.dbInst_create(block, enable_buffer, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("X").connect(net)
    return buffer.findITerm("A")


by_clock = {}
for iterm in list(scan_enable.getITerms()):
    if iterm.getMTerm().getName() != "SCE":
        continue
    clock = iterm.getInst().findITerm("CLK").getNet()
    by_clock.setdefault(clock.getName() if clock is not None else "", []).append(iterm)

leaf_inputs = []
for clock_name in sorted(by_clock):
    pins = sorted(by_clock[clock_name], key=lambda iterm: iterm.getInst().getName())
    for group in runs(pins, leaf_size):
        leaf_inputs.append(enable_buffer_on(f"scan_enable_leaf_{len(leaf_inputs)}", scan_enable, group))

branches = 0
for group in runs(leaf_inputs, branch_size):
    enable_buffer_on(f"scan_enable_branch_{branches}", scan_enable, group)
    branches += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

with open(f"{build}/reports/scan_swap.txt", "w") as report:
    for master, count in sorted(swapped.items()):
        report.write(f"{master:32s} {count:7d}\n")
    report.write(f"{'scan flops':32s} {sum(swapped.values()):7d}\n")
    report.write(f"{'scan enable leaf buffers':32s} {len(leaf_inputs):7d}\n")
    report.write(f"{'scan enable branch buffers':32s} {branches:7d}\n")
    for master, count in sorted(missing.items()):
        report.write(f"{master:32s} {count:7d} no scan twin\n")

design.writeDb(f"{build}/scan.odb")

if missing:
    sys.exit(f"flip-flops without a scan twin: {dict(missing)}")
