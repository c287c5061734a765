# ==============================================================================
# views.mk
# Hand-off views of both revisions and their read-back checks
# ==============================================================================

.PHONY: views views-base views-eco views-check views-check-case

RCX_DIR         = $(PDK_ROOT)/sky130A/libs.tech/openlane
TYPICAL_LIB     = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_VIEW_LIBS  = $(foreach sram,$(SRAM_MASTERS),$(VIEW_DIR)/$(sram).lib)
SRAM_VIEW_LEFS  = $(foreach sram,$(SRAM_MASTERS),$(VIEW_DIR)/$(sram).lef)

# Corner, cell library and extraction rules
VIEW_CORNERS    = slow:$(SLOW_LIB):max typical:$(TYPICAL_LIB):nom fast:$(FAST_LIB):min

# Revisions: build folder and sign-off report
BASE_REPORT     = build/signoff/$(DESIGN)/report.json
ECO_REPORT      = build/signoff_eco/report.json
VIEW_REVISIONS  = $(B):$(BASE_REPORT) $(ECO_BUILD):$(ECO_REPORT)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The views read the final database as it stands and never start the flow
# that makes it. The ECO revision needs its own routed database.
views: views-base views-eco

views-base: REVISION_BUILD = $(B)
views-base: REVISION_MAKES = make finish
views-eco:  REVISION_BUILD = $(ECO_BUILD)
views-eco:  REVISION_MAKES = make eco-route

views-base views-eco:
	@for file in final.odb final.gds; do \
	    test -f $(REVISION_BUILD)/$$file || \
	    { echo "$@: $(REVISION_BUILD)/$$file is missing; $(REVISION_MAKES) builds it"; exit 1; }; \
	done
	@mkdir -p $(REVISION_BUILD)/handoff $(REVISION_BUILD)/logs
	for entry in $(VIEW_CORNERS); do \
	    corner=$${entry%%:*}; rest=$${entry#*:}; lib=$${rest%:*}; rc=$${rest##*:}; \
	    BUILD_DIR=$(REVISION_BUILD) DATABASE=$(REVISION_BUILD)/final.odb HANDOFF_DIR=$(REVISION_BUILD)/handoff \
	    CORNER=$$corner MODE=func MODE_SDC=$(SDC_FILE) CORNER_LIB=$$lib SRAM_CORNER_LIBS="$(SRAM_VIEW_LIBS)" \
	    RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rc.calibre \
	    $(RUN) views_$$corner $(OPENROAD) $(FLOW_DIR)/views.tcl || exit 1; \
	done
	BUILD_DIR=$(REVISION_BUILD) DATABASE=$(REVISION_BUILD)/final.odb HANDOFF_DIR=$(REVISION_BUILD)/handoff \
	    CORNER=slow MODE=shift MODE_SDC=$(SHIFT_SDC) CORNER_LIB=$(SLOW_LIB) SRAM_CORNER_LIBS="$(SRAM_VIEW_LIBS)" \
	    $(RUN) views_shift $(OPENROAD) $(FLOW_DIR)/views.tcl
	cp $(REVISION_BUILD)/final.gds $(REVISION_BUILD)/handoff/$(DESIGN).gds
	ls -l $(REVISION_BUILD)/handoff

# ------------------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------------------

# OpenROAD reads each corner's abstract and model against the port budgets,
# and OpenSTA the netlist, slow parasitics and func constraints against
# sign-off's slow setup slack. Both revisions are checked, and the target
# fails when either has no views.
VIEW_CHECK_DIR  = check
MODEL_CHECK     = openroad -no_init -no_splash -exit scripts/check_views_model.tcl
NETLIST_CHECK   = sta -no_init -no_splash -exit scripts/check_views_netlist.tcl

# The views repeat sign-off's extraction, cell views and reference registers,
# so the slack agrees to the written digits. A tolerance of 20 ps, about a
# third of a buffer at the slow corner, stays far above rounding and below
# the change that one missing cell, net or wrong reference register makes.
SLACK_TOLERANCE = 0.020
SIGNOFF_FIGURE  = setup_slack_func_ss_100C_1v60_ns

# Arguments: build folder, corner, cell Liberty, report, constraints
model_check = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_VIEW_LEFS)" SRAM_LIBS="$(SRAM_VIEW_LIBS)" \
    BLOCK_LEF=$(1)/handoff/$(DESIGN).lef BLOCK_LIB=$(1)/handoff/$(DESIGN)_$(2).lib CORNER_LIB=$(3) \
    SDC_FILE=$(5) WORK_DIR=$(1)/$(VIEW_CHECK_DIR) REPORT=$(1)/$(VIEW_CHECK_DIR)/$(4) $(MODEL_CHECK)

# Arguments: build folder, sign-off report, report
netlist_check = NETLIST=$(1)/handoff/$(DESIGN).v SPEF=$(1)/handoff/$(DESIGN)_slow.spef \
    SDC=$(1)/handoff/$(DESIGN)_func.sdc CORNER_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_VIEW_LIBS)" \
    SIGNOFF_REPORT=$(2) SIGNOFF_FIGURE=$(SIGNOFF_FIGURE) TOLERANCE=$(SLACK_TOLERANCE) \
    REPORT=$(1)/$(VIEW_CHECK_DIR)/$(3) $(NETLIST_CHECK)

views-check:
	@checked=0; status=0; \
	for revision in $(VIEW_REVISIONS); do \
	    build=$${revision%%:*}; report=$${revision#*:}; \
	    test -d $$build/handoff || { echo "views-check: no views in $$build; make views builds them"; status=1; continue; }; \
	    checked=$$((checked + 1)); mkdir -p $$build/$(VIEW_CHECK_DIR); \
	    for entry in $(VIEW_CORNERS); do \
	        corner=$${entry%%:*}; rest=$${entry#*:}; lib=$${rest%:*}; \
	        $(call model_check,$$build,$$corner,$$lib,model_$$corner.txt,$(SDC_FILE)) \
	            > $$build/$(VIEW_CHECK_DIR)/model_$$corner.log 2>&1; \
	        result=$$?; tail -1 $$build/$(VIEW_CHECK_DIR)/model_$$corner.log; \
	        test $$result = 0 || status=1; \
	    done; \
	    $(call netlist_check,$$build,$$report,netlist.txt) > $$build/$(VIEW_CHECK_DIR)/netlist.log 2>&1; \
	    result=$$?; tail -1 $$build/$(VIEW_CHECK_DIR)/netlist.log; \
	    test $$result = 0 || status=1; \
	done; \
	test $$checked -gt 0 || { echo "views-check: no revision has views; make views builds them"; exit 1; }; \
	echo "views-check: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) on $$checked revisions"; \
	exit $$status

# Each case spoils one input of the base revision's views, and its check
# must fail: the inverse link's budgets 12 ns tighter, and a sign-off slack
# 50 ps away from the one in its report
CASE_VIEW_DIR = $(B)/$(VIEW_CHECK_DIR)/cases

views-check-case:
	@test -d $(B)/handoff || { echo "views-check-case: no views in $(B); make views-base builds them"; exit 1; }
	@mkdir -p $(CASE_VIEW_DIR)
	sed -e 's/-max 5.4 $$inv_inputs/-max 17.4 $$inv_inputs/' -e 's/-max 5.4 $$inv_outputs/-max 17.4 $$inv_outputs/' \
	    $(SDC_FILE) > $(CASE_VIEW_DIR)/tight_budget.sdc
	test $$(grep -c -- '-max 17.4 $$inv_' $(CASE_VIEW_DIR)/tight_budget.sdc) = 2
	! $(call model_check,$(B),slow,$(SLOW_LIB),cases/tight_budget.txt,$(CASE_VIEW_DIR)/tight_budget.sdc) \
	    > $(CASE_VIEW_DIR)/tight_budget.log 2>&1
	grep -E '^FAULT group inverse, (input|output) setup slack -' $(CASE_VIEW_DIR)/tight_budget.txt
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    report['figures']['$(SIGNOFF_FIGURE)'] += 0.050; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(BASE_REPORT) $(CASE_VIEW_DIR)/wrong_figure.json
	! $(call netlist_check,$(B),$(CASE_VIEW_DIR)/wrong_figure.json,cases/wrong_figure.txt) \
	    > $(CASE_VIEW_DIR)/wrong_figure.log 2>&1
	grep '^FAULT' $(CASE_VIEW_DIR)/wrong_figure.txt
	@echo "every views case failed as expected"
