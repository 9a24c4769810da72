# Continuous integration

SIGNOFF ?= signoff
CI_OUT = $(BUILD)/signoff

.PHONY: ci-function ci-early ci-checks

# Bench, coverage and mutants on the RTL, both levels
ci-function:
	@echo "ci: function checks of rxsync"
	$(SIGNOFF) run signoff/rxsync.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_rxsync
	@echo "ci: function checks of rxsync_lane"
	$(SIGNOFF) run signoff/rxsync_lane.toml --only lock,design,bench --out $(CI_OUT)/ci_rxsync_lane

# Constraints and taps before routing, each level on its placed DEF
ci-early: $(LANE)/place.odb $(TOP)/place.odb
	@echo "ci: early checks of rxsync_lane"
	$(SIGNOFF) run signoff/rxsync_lane.toml --early $(LANE)/place.def --out $(CI_OUT)/ci_rxsync_lane_early
	@echo "ci: early checks of rxsync"
	$(SIGNOFF) run signoff/rxsync.toml --early $(TOP)/place.def --out $(CI_OUT)/ci_rxsync_early

# The project's own checks, each also on a bad input
ci-checks: lane-check-floorplan check-floorplan-bad xprop xprop-bad

ci: ci-function ci-flow ci-early ci-checks
	@echo "ci: all steps passed"
