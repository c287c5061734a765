# ==============================================================================
# flow.mk
# Stages from synthesis to detailed placement
# ==============================================================================

export FLOW_DIR  = flow
export SDC_FILE  = constraints/osc_slice_func.sdc
export SHIFT_SDC = constraints/osc_slice_shift.sdc

B            = $(BUILD_DIR)
YOSYS        = yosys
OPENROAD     = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY  = openroad -python -no_splash -threads $(THREADS) -exit
KEY          = $(FLOW_DIR)/key.sh
RUN          = $(FLOW_DIR)/run.sh

.DELETE_ON_ERROR:
.PHONY: synth scan floorplan global trunk place ci-flow ci-flow-cases ci-early check-place FORCE

synth:     $(B)/synth.odb
scan:      $(B)/scan.odb
floorplan: $(B)/floorplan.odb
global:    $(B)/global.odb
trunk:     $(B)/trunk.odb
place:     $(B)/reports/place.txt

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------

RTL_LINES    = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' $(RTL_FILE_LIST) 2>/dev/null)
RTL_SOURCES  = $(foreach file,$(RTL_LINES),$(firstword $(wildcard $(file) $(dir $(RTL_FILE_LIST))$(file)) $(file)))
COMMON       = $(FLOW_DIR)/config.mk

SYNTH_IN     = $(COMMON) $(RTL_FILE_LIST) $(RTL_SOURCES) $(FLOW_DIR)/make_views.py \
               $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/synth_odb.tcl
SCAN_IN      = $(COMMON) $(B)/synth.key $(FLOW_DIR)/scan_swap.py
FLOORPLAN_IN = $(COMMON) $(B)/scan.key $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/place_macros.py \
               $(FLOW_DIR)/place_pins.py $(FLOW_DIR)/power.tcl
GLOBAL_IN    = $(COMMON) $(B)/floorplan.key $(FLOW_DIR)/open.tcl $(FLOW_DIR)/global_place.tcl $(SDC_FILE)
TRUNK_IN     = $(COMMON) $(B)/global.key $(FLOW_DIR)/open.tcl $(FLOW_DIR)/advance_trunk.tcl $(SDC_FILE)
PLACE_IN     = $(COMMON) $(B)/$(PLACE_FROM).key $(FLOW_DIR)/place.tcl

# The placement stage starts from global placement, or with ADVANCE_TRUNK=1
# from the scripted advance trunk (plan 11.2; run 26 did not close with it)
ifeq ($(ADVANCE_TRUNK),1)
export PLACE_FROM = trunk
else
export PLACE_FROM = global
endif
REPORT_IN    = $(COMMON) $(B)/place.key $(FLOW_DIR)/report.tcl $(FLOW_DIR)/backend_report.tcl

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

$(B)/synth.key: FORCE
	@mkdir -p $(B)/logs $(B)/reports
	@$(KEY) $@ RTL_FILE_LIST=$(RTL_FILE_LIST) -- $(SYNTH_IN)

$(B)/scan.key: $(B)/synth.odb FORCE
	@$(KEY) $@ -- $(SCAN_IN)

$(B)/floorplan.key: $(B)/scan.odb FORCE
	@$(KEY) $@ -- $(FLOORPLAN_IN)

$(B)/global.key: $(B)/floorplan.odb FORCE
	@$(KEY) $@ -- $(GLOBAL_IN)

$(B)/trunk.key: $(B)/global.odb FORCE
	@$(KEY) $@ -- $(TRUNK_IN)

$(B)/place.key: $(B)/$(PLACE_FROM).odb FORCE
	@$(KEY) $@ -- $(PLACE_IN)

$(B)/report_place.key: $(B)/place.odb FORCE
	@$(KEY) $@ -- $(REPORT_IN)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(B)/synth.odb: $(B)/synth.key
	$(RUN) views      python3 $(FLOW_DIR)/make_views.py
	$(RUN) synth      $(YOSYS) -c $(FLOW_DIR)/synth.tcl
	$(RUN) synth_odb  $(OPENROAD) $(FLOW_DIR)/synth_odb.tcl
	@grep -m1 -E '^ +[0-9]+ .* cells$$' $(B)/reports/synth_stat.txt

$(B)/scan.odb: $(B)/scan.key
	$(RUN) scan       $(OPENROAD_PY) $(FLOW_DIR)/scan_swap.py
	@tail -1 $(B)/reports/scan_swap.txt

$(B)/floorplan.odb: $(B)/floorplan.key
	$(RUN) outline    $(OPENROAD_PY) $(FLOW_DIR)/floorplan.py
	$(RUN) macros     $(OPENROAD_PY) $(FLOW_DIR)/place_macros.py
	$(RUN) pins       $(OPENROAD_PY) $(FLOW_DIR)/place_pins.py
	$(RUN) power      $(OPENROAD) $(FLOW_DIR)/power.tcl
	@cat $(B)/reports/floorplan.txt

$(B)/global.odb: $(B)/global.key
	$(RUN) global     $(OPENROAD) $(FLOW_DIR)/global_place.tcl

$(B)/trunk.odb: $(B)/trunk.key
	$(RUN) trunk      $(OPENROAD) $(FLOW_DIR)/advance_trunk.tcl
	@tail -1 $(B)/reports/advance_trunk.txt

$(B)/place.odb: $(B)/place.key
	$(RUN) place      $(OPENROAD) $(FLOW_DIR)/place.tcl

$(B)/reports/place.txt: $(B)/report_place.key
	STAGE=place $(RUN) report_place $(OPENROAD) $(FLOW_DIR)/report.tcl
	@head -8 $@

# ------------------------------------------------------------------------------
# CI: synthesis to global placement, with the flow's own checks
# ------------------------------------------------------------------------------

export GLOBAL_DB
CASES        = tests/cases/flow
CASE_DIR     = $(B)/cases
FLOORPLAN_DB = $(B)/floorplan.odb
GLOBAL_DB    = $(B)/global.odb


ci-flow: export CHECK_UNPLACED = 1
ci-flow: $(GLOBAL_DB) $(B)/trunk.odb
	$(FLOW_DIR)/ci_check.sh ci_func  $(GLOBAL_DB) $(SDC_FILE) func
	$(FLOW_DIR)/ci_check.sh ci_shift $(GLOBAL_DB) $(SHIFT_SDC) shift
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(GLOBAL_DB) \
	    $(RUN) ci_floorplan $(OPENROAD_PY) $(FLOW_DIR)/check_floorplan.py
	@tail -2 $(B)/logs/ci_floorplan.log

# The same checks on the detailed placement, with every cell on the grid
check-place: $(B)/place.odb
	$(FLOW_DIR)/ci_check.sh place_func  $(B)/place.odb $(SDC_FILE) func
	$(FLOW_DIR)/ci_check.sh place_shift $(B)/place.odb $(SHIFT_SDC) shift
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(B)/place.odb \
	    $(RUN) place_floorplan $(OPENROAD_PY) $(FLOW_DIR)/check_floorplan.py
	@tail -2 $(B)/logs/place_floorplan.log

# Sign-off's early checks on the globally placed database
ci-early: $(GLOBAL_DB)
	signoff run signoff/$(DESIGN).toml --early $(GLOBAL_DB) --out $(B)/signoff_early

# Each case breaks one rule, and its check must fail
ci-flow-cases: export CHECK_UNPLACED = 1
ci-flow-cases: $(GLOBAL_DB)
	@mkdir -p $(CASE_DIR)
	! $(FLOW_DIR)/ci_check.sh case_unmatched_name $(GLOBAL_DB) $(CASES)/unmatched_name.sdc func
	! $(FLOW_DIR)/ci_check.sh case_unconstrained  $(GLOBAL_DB) $(CASES)/unconstrained.sdc func
	CASE_DB=$(CASE_DIR)/macro_overlap.odb $(RUN) case_macro_overlap $(OPENROAD_PY) $(CASES)/macro_overlap.py
	! $(FLOW_DIR)/ci_check.sh case_macro_overlap_check $(CASE_DIR)/macro_overlap.odb $(SDC_FILE) func
	CASE_DB=$(CASE_DIR)/supply_open.odb $(RUN) case_supply_open $(OPENROAD_PY) $(CASES)/supply_open.py
	! $(FLOW_DIR)/ci_check.sh case_supply_open_check $(CASE_DIR)/supply_open.odb $(SDC_FILE) func
	! TRUNK_PORT=spare_in[0] TRUNK_OUT=$(CASE_DIR)/trunk_no_cone.odb TRUNK_REPORT=$(CASE_DIR)/trunk_no_cone.txt \
	    $(RUN) case_trunk_no_cone $(OPENROAD) $(FLOW_DIR)/advance_trunk.tcl
	@grep FAIL $(CASE_DIR)/trunk_no_cone.txt
	CASE_DB=$(CASE_DIR)/pin_wrong_edge.odb $(RUN) case_pin_wrong_edge $(OPENROAD_PY) $(CASES)/pin_wrong_edge.py
	! FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(CASE_DIR)/pin_wrong_edge.odb \
	    $(RUN) case_pin_wrong_edge_check $(OPENROAD_PY) $(FLOW_DIR)/check_floorplan.py
	@grep FAULT $(B)/logs/case_pin_wrong_edge_check.log
	@echo "every case failed as expected"
