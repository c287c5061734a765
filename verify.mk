# ==============================================================================
# verify.mk
# Model, bench, four-state check and landing checks
# ==============================================================================

PYTHON        ?= python3
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
KIT_VERILOG    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_DIR    ?= build/xcheck
# RTL list of the four-state check; the ECO revision's names the patched copy
XCHECK_LIST   ?= rtl/files.f

.PHONY: vectors model-test bench function xcheck xcheck-fault

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

vectors:
	$(PYTHON) model/osc_scenarios.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# ------------------------------------------------------------------------------
# Sign-off function groups
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/osc_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff_bench

function:
	$(SIGNOFF) run signoff/osc_slice.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff_function

# ------------------------------------------------------------------------------
# Four-state check: no control output unknown after reset
# ------------------------------------------------------------------------------

$(XCHECK_DIR)/rtl.vvp: $(XCHECK_LIST) $(shell cat $(XCHECK_LIST) 2>/dev/null) tests/xcheck/osc_xcheck_tb.v tests/xcheck/osc_sram_models.v
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $@ -s osc_xcheck_tb \
	    $$(cat $(XCHECK_LIST)) tests/xcheck/osc_sram_models.v tests/xcheck/osc_xcheck_tb.v \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v 2> $(XCHECK_DIR)/compile.log

xcheck: $(XCHECK_DIR)/rtl.vvp
	vvp -n $< | tee $(XCHECK_DIR)/rtl.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

# Never asserting the resets must leave control outputs unknown
xcheck-fault: $(XCHECK_DIR)/rtl.vvp
	vvp -n $< +skip_reset=1 > $(XCHECK_DIR)/fault.log
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fault.log
	@echo "xcheck fails as expected without reset"

# ------------------------------------------------------------------------------
# Idle power against the sustained workload, on the final layout
# ------------------------------------------------------------------------------

.PHONY: idle-power idle-power-cases

# Configuration and folder prefix; the ECO revision's are given by eco-own
POWER_CONFIG ?= signoff/osc_slice.toml
POWER_DIR    ?= build/power

idle-power:
	$(SIGNOFF) run $(POWER_CONFIG) --only power -D power_run=test=workload -j $(SIGNOFF_CORES) \
	    --out $(POWER_DIR)_workload
	$(SIGNOFF) run $(POWER_CONFIG) --only power -D power_run=test=idle -j $(SIGNOFF_CORES) \
	    --out $(POWER_DIR)_idle
	$(PYTHON) scripts/check_idle_power.py $(POWER_DIR)_workload/report.json $(POWER_DIR)_idle/report.json

# An idle figure of a quarter of the sustained one must fail
idle-power-cases:
	$(PYTHON) scripts/check_idle_power.py tests/cases/idle_power/sustained.json tests/cases/idle_power/idle_low.json
	! $(PYTHON) scripts/check_idle_power.py tests/cases/idle_power/sustained.json tests/cases/idle_power/idle_high.json

# ------------------------------------------------------------------------------
# Scan shift through every chain of a stitched database
# ------------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-case

SCAN_DB    ?= build/osc_slice/stitch.odb
SCAN_DIR   ?= build/scan
# 1 ties every clock pin to its port, for a netlist with a clock tree
SCAN_IDEAL ?= 0

$(SCAN_DIR)/scan.vvp: $(SCAN_DB) scripts/write_netlist.tcl tests/scan/osc_scan_tb.v tests/xcheck/osc_sram_models.v scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	DB=$(SCAN_DB) OUT=$(SCAN_DIR)/chains.txt openroad -python -no_splash -exit scripts/scan_chains.py
	DB=$(SCAN_DB) OUT=$(SCAN_DIR)/netlist.v IDEAL_CLOCKS=$(SCAN_IDEAL) \
	    openroad -no_init -no_splash -exit scripts/write_netlist.tcl
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $@ -s osc_scan_tb $(SCAN_DIR)/netlist.v \
	    tests/xcheck/osc_sram_models.v tests/scan/osc_scan_tb.v \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v 2> $(SCAN_DIR)/compile.log

scan-shift: $(SCAN_DIR)/scan.vvp
	vvp -n $< $$(awk '{printf "+length%s=%s ", $$1, $$2}' $(SCAN_DIR)/chains.txt) | tee $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# A chain length one flop too long must fail
scan-shift-case: $(SCAN_DIR)/scan.vvp
	vvp -n $< $$(awk '{printf "+length%s=%s ", $$1, ($$1 == 3) ? $$2 + 1 : $$2}' $(SCAN_DIR)/chains.txt) \
	    > $(SCAN_DIR)/shift_case.log
	grep -q '^SCAN FAIL' $(SCAN_DIR)/shift_case.log
	@echo "scan shift fails as expected with a wrong chain length"
	vvp -n $< $$(awk '{printf "+length%s=%s ", $$1, ($$1 == 3) ? 9000 : $$2}' $(SCAN_DIR)/chains.txt) \
	    > $(SCAN_DIR)/shift_case_long.log
	grep -q '^SCAN FAIL: chains of 9000 flops exceed' $(SCAN_DIR)/shift_case_long.log
	@echo "scan shift fails as expected with a chain longer than its history"

# ------------------------------------------------------------------------------
# Clock skew and insertion delay at every corner
# ------------------------------------------------------------------------------

.PHONY: clock-check clock-check-case

CLOCK_DB       ?= build/osc_slice/final.odb
CLOCK_SPEF_DIR ?= build/signoff/osc_slice/parasitics
CELL_LIBS_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS      = build/osc_slice/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                  build/osc_slice/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
CLOCK_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DIR      ?= build/clock_check

# Every corner is measured before the verdict
clock-check:
	@mkdir -p $(CLOCK_DIR)
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    spef=$(CLOCK_SPEF_DIR)/$$corner.spef; \
	    test -f $$spef || { echo "missing $$spef"; exit 1; }; \
	    DB=$(CLOCK_DB) CORNER_LIB=$(CELL_LIBS_DIR)/sky130_fd_sc_hd__$$corner.lib SRAM_LIBS="$(SRAM_VIEWS)" \
	    SPEF=$$spef SKEW_LIMIT=0.6 INSERTION_LIMIT=3.5 REPORT=$(CLOCK_DIR)/$$corner.txt \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl || failed=1; \
	done; \
	test $$failed = 0

# A 1 ns insertion limit must fail on the placed tree
clock-check-case:
	@mkdir -p build/clock_check
	! DB=build/osc_slice/cts.odb CORNER_LIB=$(CELL_LIBS_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    SRAM_LIBS="$(SRAM_VIEWS)" SPEF= SKEW_LIMIT=0.6 INSERTION_LIMIT=1.0 REPORT=build/clock_check/case.txt \
	    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

# ------------------------------------------------------------------------------
# SRAM hold derate: the constraints' early cell_check derate of 0.90 on the
# SRAMs is stricter only where every hold check is negative. The sign-off
# command's sdc check takes any early factor below 1 as one that helps, so
# this check stands in for it (signoff/pending).
# ------------------------------------------------------------------------------

.PHONY: sram-hold-derate sram-hold-derate-case

SRAM_KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The kit's views, which sign-off times, and the flow's run-time copies
sram-hold-derate:
	$(PYTHON) scripts/check_sram_hold_derate.py $(SRAM_KIT_LIBS) $(SRAM_VIEWS)

# A view with a hold check of zero and a positive one, one with no hold
# check and a missing file must each fail
sram-hold-derate-case:
	! $(PYTHON) scripts/check_sram_hold_derate.py tests/cases/sram_hold/positive_hold.lib
	! $(PYTHON) scripts/check_sram_hold_derate.py tests/cases/sram_hold/no_hold.lib
	! $(PYTHON) scripts/check_sram_hold_derate.py tests/cases/sram_hold/missing.lib
	@echo "every case failed as expected"

# ------------------------------------------------------------------------------
# Whole sign-off of both revisions: the flows to GDS, the sign-off command and
# own scripts
# ------------------------------------------------------------------------------

.PHONY: signoff base-own eco-own

# --release on the command line of a release run
SIGNOFF_FLAGS ?=

# Own scripts of one revision; every one runs even when an earlier one fails
base-own:
	status=0; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift SCAN_DB=build/osc_slice/final.odb SCAN_IDEAL=1 || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) sram-hold-derate || status=1; \
	echo "own scripts of osc_slice: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# The ECO revision's: the four-state check on the patched RTL, scan shift
# through its changed chains, its clock tree at the parasitics of its own
# sign-off run, and its idle power
eco-own: eco-rtl
	status=0; \
	$(MAKE) xcheck XCHECK_LIST=$(ECO_FILE_LIST) XCHECK_DIR=build/xcheck_eco || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO_BUILD)/final.odb SCAN_IDEAL=1 SCAN_DIR=build/scan_eco || status=1; \
	$(MAKE) clock-check CLOCK_DB=$(ECO_BUILD)/final.odb CLOCK_SPEF_DIR=build/signoff_eco/parasitics \
	    CLOCK_DIR=build/clock_check_eco || status=1; \
	$(MAKE) idle-power POWER_CONFIG=signoff/osc_slice_eco.toml POWER_DIR=build/power_eco || status=1; \
	$(MAKE) sram-hold-derate || status=1; \
	echo "own scripts of osc_slice_eco: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# The base revision to GDS; then, side by side, the base's sign-off run
# followed by its own scripts, and the ECO script on the base's final
# database with the ECO revision's sign-off run followed by its own scripts.
# The verdicts are read last, so that own scripts run and report even when
# a run fails; the target fails when any own script fails or a verdict is
# neither PASS nor OPEN.
.PHONY: signoff-base-run signoff-eco-run

signoff:
	$(MAKE) finish
	status=0; \
	$(MAKE) -k -j2 signoff-base-run signoff-eco-run || status=1; \
	for report in build/signoff/osc_slice/report.json build/signoff_eco/report.json; do \
	    $(PYTHON) -c "import json, sys; verdict = json.load(open(sys.argv[1]))['verdict']; \
	        print(sys.argv[1], 'verdict', verdict); sys.exit(verdict not in ('PASS', 'OPEN'))" $$report || status=1; \
	done; \
	echo "own scripts and verdicts: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

signoff-base-run:
	-$(SIGNOFF) run signoff/osc_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/osc_slice
	$(MAKE) base-own

signoff-eco-run:
	$(MAKE) eco-synth
	$(MAKE) eco-route
	-$(SIGNOFF) run signoff/osc_slice_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff_eco
	$(MAKE) eco-own

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------

.PHONY: signoff-record

# A whole sign-off run of RECORD_CONFIG with --record: the command writes the
# figures that its record check compares into runs/signoff.csv, in the rows
# of that configuration, and leaves the record check of that run unjudged.
# The next run without --record compares with them.
RECORD_CONFIG ?= signoff/osc_slice.toml

signoff-record:
	$(SIGNOFF) run $(RECORD_CONFIG) --record -j $(SIGNOFF_CORES) \
	    --out build/signoff_record_$(basename $(notdir $(RECORD_CONFIG)))

# ------------------------------------------------------------------------------
# ECO revision: patched RTL copy, vectors and function groups
# ------------------------------------------------------------------------------

.PHONY: eco-rtl eco-vectors eco-bench eco-function

ECO_DIR     = build/eco
ECO_PATCHES = eco/throttle.patch

# The frozen RTL stays as it is. The patches go onto a fresh copy without
# fuzz, and the copy takes the place of build/eco/rtl only when all apply.
# The copy's own list names rtl/..., which resolves to the frozen RTL from
# the checkout's root before the list's folder is tried, so build/eco/files.f
# names the patched files.
eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched
	cp -r rtl $(ECO_DIR)/patched/rtl
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_DIR)/patched -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/rtl
	rmdir $(ECO_DIR)/patched
	sed -e 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f > $(ECO_DIR)/files.f

eco-vectors:
	$(PYTHON) model/osc_scenarios.py --revision eco --out tests/cases/eco

eco-bench: eco-rtl
	$(SIGNOFF) run signoff/osc_slice_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff_eco_bench

eco-function: eco-rtl
	$(SIGNOFF) run signoff/osc_slice_eco.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff_eco_function
