# ==============================================================================
# Makefile
# Build targets of the OSC slice
# ==============================================================================

include flow/config.mk
include flow/flow.mk
include flow/backend.mk
include flow/closure.mk
include flow/recover.mk
include flow/settle.mk
include flow/views.mk
include verify.mk
include flow/eco.mk

.PHONY: ci

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# Sign-off function groups of both revisions, the four-state check, the flow
# through global placement with its own checks, the SRAM hold derate check
# with its failing cases, and the early sign-off run on that database
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) eco-function
	$(MAKE) xcheck
	$(MAKE) xcheck-fault
	$(MAKE) ci-flow
	$(MAKE) ci-flow-cases
	$(MAKE) sram-hold-derate
	$(MAKE) sram-hold-derate-case
	$(MAKE) ci-early
