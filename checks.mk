# Project checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
TECH ?= $(BUILD)/tech
LANE ?= $(BUILD)/rxsync_lane
CHECKS = $(BUILD)/checks

# Tool commands, when this file runs without the Makefile
ifndef PNR_RUN
include tools/tools.mk
endif

.PHONY: lane-check-floorplan check-floorplan-bad xprop xprop-bad

# Floorplan and scan targets of the placed lane
LANE_CHECK_ENV = FLOW_LEVEL=rxsync_lane FLOW_TECH=$(TECH) CHECK_NETLIST=$(LANE)/synth.v

lane-check-floorplan: $(LANE)/place.odb flow/check_floorplan.tcl flow/rxsync_lane.tcl
	@mkdir -p $(CHECKS)/rxsync_lane
	$(LANE_CHECK_ENV) CHECK_LAYOUT=$(LANE)/place.odb CHECK_STITCHED=1 \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/rxsync_lane/floorplan.log

# The same check on a broken copy of the placed lane must fail, and on both faults
FLOORPLAN_BAD = $(CHECKS)/floorplan_bad

check-floorplan-bad: $(LANE)/place.odb tests/faults/break_floorplan.awk flow/check_floorplan.tcl flow/rxsync_lane.tcl
	@mkdir -p $(FLOORPLAN_BAD)
	awk -f tests/faults/break_floorplan.awk $(LANE)/place.def > $(FLOORPLAN_BAD)/place.def
	@echo "check-floorplan-bad: checking $(FLOORPLAN_BAD)/place.def"
	@if $(LANE_CHECK_ENV) CHECK_LAYOUT=$(FLOORPLAN_BAD)/place.def CHECK_STITCHED=1 \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1; then \
	  echo "check-floorplan-bad: FAIL, the check passed the broken layout"; exit 1; \
	fi
	@grep -E 'MISS|FAIL' $(FLOORPLAN_BAD)/check.log
	@grep -q 'MISS  SRAM orientation: .* is R90' $(FLOORPLAN_BAD)/check.log || \
	  { echo "check-floorplan-bad: FAIL, no miss for the turned SRAM"; exit 1; }
	@grep -q 'MISS  pin side: .*rx_data\[5\] on north edge' $(FLOORPLAN_BAD)/check.log || \
	  { echo "check-floorplan-bad: FAIL, no miss for the moved rx pin"; exit 1; }
	@echo "check-floorplan-bad: PASS, the check failed on the turned SRAM and the moved pin"

# Four-state simulation after reset
#
# The run covers the first packet of the workload case, so that a stream
# and both sideband words are seen.
XPROP = $(CHECKS)/xprop
XPROP_CYCLES ?= 25000

xprop:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	@mkdir -p $(XPROP)
	@{ ls tb/models/*.v; \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   echo tests/xprop/rxsync_xprop_tb.sv; } > $(XPROP)/files.f
	head -n 8192 tests/cases/workload.hex > $(XPROP)/samples.hex
	$(call SIM_RUN,rxsync_xprop_tb,$(XPROP)/files.f,+samples=$(XPROP)/samples.hex +cycles=$(XPROP_CYCLES)) \
	  2>&1 | tee $(XPROP)/xprop.log
	@grep -q '^XPROP PASS' $(XPROP)/xprop.log || { echo "xprop: no XPROP PASS in the log"; exit 1; }

# The same run on a copy with the reset of out_valid taken out must fail
XPROP_BAD = $(CHECKS)/xprop_bad

xprop-bad:
	rm -rf $(XPROP_BAD)
	@mkdir -p $(XPROP_BAD)/repository
	git ls-files --cached --others --exclude-standard -z | xargs -0 cp --parents -t $(XPROP_BAD)/repository
	cd $(XPROP_BAD)/repository && patch -p1 < tests/faults/xprop_unreset_valid.patch
	@echo "xprop-bad: running the four-state check on the patched copy"
	@if $(MAKE) --no-print-directory -C $(XPROP_BAD)/repository -f checks.mk BUILD=build xprop \
	    > $(XPROP_BAD)/xprop.log 2>&1; then \
	  echo "xprop-bad: FAIL, the check passed the patched design"; exit 1; \
	fi
	@grep -E '^(xprop:|XPROP)' $(XPROP_BAD)/xprop.log
	@grep -q '^XPROP FAIL: out_valid unknown' $(XPROP_BAD)/xprop.log || \
	  { echo "xprop-bad: FAIL, the run did not fail on out_valid"; exit 1; }
	@echo "xprop-bad: PASS, the check failed on the unreset out_valid"
