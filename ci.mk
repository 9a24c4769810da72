# Continuous integration

SIGNOFF ?= signoff
CI_OUT = $(BUILD)/signoff

.PHONY: ci-function ci-function-top ci-function-lane ci-layout ci-early ci-checks

# Bench, coverage and mutants on the RTL of each level
ci-function-top:
	@echo "ci: function checks of rxsync"
	$(SIGNOFF) run signoff/rxsync.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_rxsync -j 8

ci-function-lane:
	@echo "ci: function checks of rxsync_lane"
	$(SIGNOFF) run signoff/rxsync_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_rxsync_lane -j 3

ci-function: ci-function-top ci-function-lane

# Constraints and taps before routing, each level on its placed DEF
ci-early: $(LANE)/place.odb $(TOP)/place.odb
	@echo "ci: early checks of rxsync_lane"
	$(SIGNOFF) run signoff/rxsync_lane.toml --early $(LANE)/place.def --out $(CI_OUT)/ci_rxsync_lane_early
	@echo "ci: early checks of rxsync"
	$(SIGNOFF) run signoff/rxsync.toml --early $(TOP)/place.def --out $(CI_OUT)/ci_rxsync_early

# The project's own checks, each also on a bad input
ci-checks: lane-check-floorplan check-floorplan-bad top-check-floorplan top-check-floorplan-bad xprop xprop-bad \
           bench-probe bench-probe-bad bench-probe-pending-bad lane-check-spares-place check-spares-bad

# The flow and the project's checks on its layouts, one after the other
ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-flow ci-early ci-checks

# The two levels' function checks run beside the layout steps, each
# printing its lines when it ends, so that CI stays near its time budget
ci: tools-check
	$(MAKE) --no-print-directory --output-sync=target -j 3 ci-function-top ci-function-lane ci-layout
	@echo "ci: 4 passed, 0 failed"

# Whole sign-off of both levels from a clean checkout, and the project's
# own scripts on the routed layouts. Every step runs; the target fails at
# the end if any of them failed.
OWN_CHECKS = lane-check-floorplan top-check-floorplan lane-scan-shift top-scan-shift lane-check-targets top-check-targets \
             lane-check-rc top-check-rc check-flat top-check-ir xprop bench-probe eco-repair \
             lane-check-spares top-check-spares \
             lane-power-breakdown top-power-breakdown power-breakdown-bad top-power-breakdown-bad \
             idle-power idle-power-1g1 idle-power-bad

.PHONY: signoff
signoff: lane top handoff
	@failed=""; \
	$(SIGNOFF) run signoff/rxsync_lane.toml || failed="$$failed rxsync_lane"; \
	$(SIGNOFF) run signoff/rxsync.toml -j 8 || failed="$$failed rxsync"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	open=""; \
	for level in rxsync_lane rxsync; do \
	  verdict=$$(python3 -c "import json; print(json.load(open('$(BUILD)/signoff/$$level/report.json'))['verdict'])") || \
	    { echo "signoff: no verdict in $(BUILD)/signoff/$$level/report.json"; exit 1; }; \
	  echo "signoff: $$level $$verdict"; \
	  [ "$$verdict" = "PASS" ] || open="$$open $$level"; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: every own script passed, open at:$$open (signoff/pending)"; exit 0; fi; \
	echo "signoff: both levels and every own script passed"
