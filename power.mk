# Power breakdown and idle-listening power

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff
POWER_CHECKS = $(BUILD)/checks/power
POWER_BREAKDOWN = python3 flow/power_breakdown.py --layout-tool "$(PNR_RUN)"
POWER_SCRIPTS = flow/power_breakdown.py flow/power_netlist.tcl

.PHONY: lane-power-breakdown top-power-breakdown power-breakdown-bad top-power-breakdown-bad idle-power

# Breakdown of each level's signed-off power by unit and kind, with the
# activity of its SRAMs and clock gates
lane-power-breakdown: $(POWER_SCRIPTS)
	@mkdir -p $(POWER_CHECKS)
	$(POWER_BREAKDOWN) --signoff $(SIGNOFF_OUT)/rxsync_lane --layout $(LANE) \
	  --out $(POWER_CHECKS)/rxsync_lane.breakdown.txt

top-power-breakdown: $(POWER_SCRIPTS)
	@mkdir -p $(POWER_CHECKS)
	$(POWER_BREAKDOWN) --signoff $(SIGNOFF_OUT)/rxsync --layout $(TOP) \
	  --partition-report $(SIGNOFF_OUT)/rxsync_lane/report.json --out $(POWER_CHECKS)/rxsync.breakdown.txt

# The breakdown must fail on a power table cut short, within a line and at
# a line's end, and say why
POWER_BAD = $(POWER_CHECKS)/bad

# Run the breakdown on a copy of the lane's run with a cut power table: case, cut, message
define power_bad_case
rm -rf $(POWER_BAD)/$(1)
@mkdir -p $(POWER_BAD)/$(1)/power $(POWER_BAD)/$(1)/activity
ln -s $(abspath $(SIGNOFF_OUT)/rxsync_lane/report.json) $(POWER_BAD)/$(1)/report.json
ln -s $(abspath $(SIGNOFF_OUT)/rxsync_lane/activity/activity.tcl) $(POWER_BAD)/$(1)/activity/activity.tcl
head $(2) $(SIGNOFF_OUT)/rxsync_lane/power/instances.tsv > $(POWER_BAD)/$(1)/power/instances.tsv
@echo "power-breakdown-bad: running on $(POWER_BAD)/$(1), its power table cut by head $(2)"
@if $(POWER_BREAKDOWN) --signoff $(POWER_BAD)/$(1) --layout $(LANE) > $(POWER_BAD)/$(1)/breakdown.log 2>&1; then \
  echo "power-breakdown-bad: FAIL, the breakdown passed the $(1) case"; exit 1; \
fi
@grep '^power_breakdown: FAIL' $(POWER_BAD)/$(1)/breakdown.log
@grep -q '$(3)' $(POWER_BAD)/$(1)/breakdown.log || \
  { echo "power-breakdown-bad: FAIL, no message '$(3)' in the $(1) case"; exit 1; }
endef

power-breakdown-bad: $(POWER_SCRIPTS)
	$(call power_bad_case,cut_line,-c 1000000,line cut short)
	$(call power_bad_case,cut_rows,-n 20000,instances without power)
	@echo "power-breakdown-bad: PASS, the breakdown failed on both cut power tables"

# The top's breakdown must fail on a run that counted the lanes at 0 mW,
# which the power check does when it finds no lane report. The copy of the
# top's run takes the lanes out of its notes and figures as the check does.
TOP_POWER_BAD = $(POWER_CHECKS)/top_bad

top-power-breakdown-bad: $(POWER_SCRIPTS) tests/faults/uncount_lanes.py
	rm -rf $(TOP_POWER_BAD)
	@mkdir -p $(TOP_POWER_BAD)/power $(TOP_POWER_BAD)/activity
	ln -s $(abspath $(SIGNOFF_OUT)/rxsync/power/instances.tsv) $(TOP_POWER_BAD)/power/instances.tsv
	ln -s $(abspath $(SIGNOFF_OUT)/rxsync/activity/activity.tcl) $(TOP_POWER_BAD)/activity/activity.tcl
	python3 tests/faults/uncount_lanes.py --top $(SIGNOFF_OUT)/rxsync/report.json \
	  --lane $(SIGNOFF_OUT)/rxsync_lane/report.json --out $(TOP_POWER_BAD)/report.json
	@echo "top-power-breakdown-bad: running on $(TOP_POWER_BAD), whose lanes count at 0 mW"
	@if $(POWER_BREAKDOWN) --signoff $(TOP_POWER_BAD) --layout $(TOP) \
	  --partition-report $(SIGNOFF_OUT)/rxsync_lane/report.json > $(TOP_POWER_BAD)/breakdown.log 2>&1; then \
	  echo "top-power-breakdown-bad: FAIL, the breakdown passed the lanes at 0 mW"; exit 1; \
	fi
	@grep '^power_breakdown: FAIL' $(TOP_POWER_BAD)/breakdown.log
	@grep -q '^power_breakdown: FAIL, the power check counted rxsync_lane at 0 mW' $(TOP_POWER_BAD)/breakdown.log || \
	  { echo "top-power-breakdown-bad: FAIL, no message on the lanes at 0 mW"; exit 1; }
	@echo "top-power-breakdown-bad: PASS, the breakdown failed on the lanes counted at 0 mW"

# Top's own power while it listens to noise: the power check on the noise
# run's window, less the lanes at their own runs' power
IDLE_OUT = $(SIGNOFF_OUT)/rxsync_idle

idle-power: signoff/rxsync_idle.toml flow/idle_power.py
	$(SIGNOFF) run signoff/rxsync_idle.toml --only power --out $(IDLE_OUT) -j $(THREADS)
	python3 flow/idle_power.py --idle $(IDLE_OUT) --lane $(SIGNOFF_OUT)/rxsync_lane
