# Power breakdown and idle-listening power

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff
POWER_CHECKS = $(BUILD)/checks/power
POWER_BREAKDOWN = python3 flow/power_breakdown.py --layout-tool "$(PNR_RUN)"
POWER_SCRIPTS = flow/power_breakdown.py flow/power_netlist.tcl

.PHONY: lane-power-breakdown top-power-breakdown power-breakdown-bad top-power-breakdown-bad idle-power \
        idle-power-1g1 idle-power-bad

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

# The same at release 1.5's core period, against release 1.5's figure,
# which must not be exceeded (rxsync specification, Release 1.5: power
# recovery at 1.1 GHz). Copies of the SDCs, design descriptions and
# configurations with the core clock at that period go under $(CLOCK_1G1),
# and the top counts each lane with the lane's own run at that period.
#
# The lane's run includes LVS, because the top takes a lane run's figure
# only when the run's inputs hold the lane's GDS. Both runs are kept out of
# $(SIGNOFF_OUT), because the top's power check may take any lane run there
# whose inputs hold that GDS, whatever its core period.
CLOCK_1G1 = $(BUILD)/clock_1g1
PERIOD_1G1_NS = 0.909
IDLE_1G1_MAX_MW = 23.42
LANE_1G1_OUT = $(CLOCK_1G1)/runs/rxsync_lane
IDLE_1G1_OUT = $(CLOCK_1G1)/runs/rxsync_idle

idle-power-1g1: flow/core_period.py flow/idle_power.py signoff/rxsync_lane.toml signoff/rxsync.toml signoff/rxsync_idle.toml
	rm -rf $(CLOCK_1G1)
	python3 flow/core_period.py --period-ns $(PERIOD_1G1_NS) --out $(CLOCK_1G1) \
	  --macro-report rxsync_lane=$(LANE_1G1_OUT)/report.json signoff/rxsync_lane.toml signoff/rxsync_idle.toml
	$(SIGNOFF) run $(CLOCK_1G1)/signoff/rxsync_lane.toml --only lvs,power --out $(LANE_1G1_OUT) -j $(THREADS)
	$(SIGNOFF) run $(CLOCK_1G1)/signoff/rxsync_idle.toml --only power --out $(IDLE_1G1_OUT) -j $(THREADS)
	@grep -m1 'core period' $(IDLE_1G1_OUT)/activity/run.log
	python3 flow/idle_power.py --idle $(IDLE_1G1_OUT) --lane $(LANE_1G1_OUT) \
	  --period-ns $(PERIOD_1G1_NS) --max-mw $(IDLE_1G1_MAX_MW)

# The idle figure must fail when the lane's run has another core period
# than the top's, as the signed-off lane has against the idle run at
# release 1.5's period
idle-power-bad: flow/idle_power.py
	@mkdir -p $(POWER_CHECKS)
	@echo "idle-power-bad: the idle run at $(PERIOD_1G1_NS) ns with the lane's run at the signed-off period"
	@if python3 flow/idle_power.py --idle $(IDLE_1G1_OUT) --lane $(SIGNOFF_OUT)/rxsync_lane \
	  > $(POWER_CHECKS)/idle_bad.log 2>&1; then \
	  echo "idle-power-bad: FAIL, the idle figure passed two core periods"; exit 1; \
	fi
	@grep '^idle_power: FAIL' $(POWER_CHECKS)/idle_bad.log
	@grep -q '^idle_power: FAIL, the idle run clocks the core at $(PERIOD_1G1_NS) ns and the lane' $(POWER_CHECKS)/idle_bad.log || \
	  { echo "idle-power-bad: FAIL, no message on the two core periods"; exit 1; }
	@echo "idle-power-bad: PASS, the idle figure failed on two core periods"
