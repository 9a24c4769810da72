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

# Layer RC correlation of a routed level
#
# The bad input is an RC file fitted to the lane's own extraction, with the
# capacitance of M3 raised by 20%. Every other layer then matches, so the
# check must fail on M3 alone.
RC_CHECK = $(BUILD)/rc
TOP_DIR ?= $(BUILD)/rxsync
LANE_RC_ENV = FLOW_LEVEL=rxsync_lane FLOW_WORK=$(LANE) FLOW_TECH=$(TECH) \
              FLOW_SDC=constraints/rxsync_lane.func.sdc FLOW_SDC_SHIFT=constraints/rxsync_lane.shift.sdc
TOP_RC_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(TOP_DIR) FLOW_TECH=$(TECH) \
             FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc

.PHONY: lane-check-rc top-check-rc rc-bad

lane-check-rc: $(LANE)/final.odb flow/check_rc.tcl
	@mkdir -p $(RC_CHECK)
	$(LANE_RC_ENV) $(PNR_RUN) flow/check_rc.tcl 2>&1 | tee $(RC_CHECK)/rxsync_lane.log

top-check-rc: $(TOP_DIR)/final.odb flow/check_rc.tcl
	@mkdir -p $(RC_CHECK)
	$(TOP_RC_ENV) $(PNR_RUN) flow/check_rc.tcl 2>&1 | tee $(RC_CHECK)/rxsync.log

rc-bad: $(LANE)/final.odb flow/check_rc.tcl
	@mkdir -p $(RC_CHECK)/bad
	@echo "rc-bad: fitting the lane's layer RC"
	-$(LANE_RC_ENV) $(PNR_RUN) flow/check_rc.tcl > $(RC_CHECK)/bad/fit.log 2>&1
	@grep -q '^check_rc: fit  set_layer_rc -layer M3 ' $(RC_CHECK)/bad/fit.log || \
	  { echo "rc-bad: FAIL, the check gave no fitted values"; exit 1; }
	{ sed -n 's/^check_rc: fit  //p' $(RC_CHECK)/bad/fit.log; grep -- '-via' $(TECH)/rc.tcl; } > $(RC_CHECK)/bad/fitted.tcl
	awk '$$3 == "M3" { $$7 = sprintf("%.5e", $$7 * 1.2) } { print }' $(RC_CHECK)/bad/fitted.tcl > $(RC_CHECK)/bad/rc.tcl
	@echo "rc-bad: checking $(RC_CHECK)/bad/rc.tcl"
	@if $(LANE_RC_ENV) CHECK_RC=$(RC_CHECK)/bad/rc.tcl $(PNR_RUN) flow/check_rc.tcl > $(RC_CHECK)/bad/check.log 2>&1; then \
	  echo "rc-bad: FAIL, the check passed the changed RC file"; exit 1; \
	fi
	@grep -E 'MISS|FAIL|_pct' $(RC_CHECK)/bad/check.log
	@grep -q 'MISS  layer M3 capacitance: estimate 2[0-9.]*% from extraction' $(RC_CHECK)/bad/check.log || \
	  { echo "rc-bad: FAIL, no miss for the capacitance of M3"; exit 1; }
	@if grep 'MISS  layer' $(RC_CHECK)/bad/check.log | grep -vq 'layer M3 capacitance'; then \
	  echo "rc-bad: FAIL, the fitted layers missed as well"; exit 1; \
	fi
	@echo "rc-bad: PASS, the check failed on the capacitance of M3"

# Flat timing of the top with each lane copy's netlist and parasitics
#
# The bad input is the lane's SPEF with the capacitance of every net on a
# lane port, clocks aside, raised 10 times, so that paths across the lane
# edge fail while paths inside the lane keep their slack.
FLAT_CHECK = $(BUILD)/rc/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_TOP_FIGURES ?= $(TOP_DIR)/final.figures
FLAT_ALLOW_UNANNOTATED ?= 0
FLAT_ENV = $(TOP_RC_ENV) CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) \
           CHECK_TOP_FIGURES=$(FLAT_TOP_FIGURES) CHECK_ALLOW_UNANNOTATED=$(FLAT_ALLOW_UNANNOTATED)

.PHONY: check-flat flat-bad

check-flat: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(LANE)/final.v $(LANE)/final.spef flow/check_flat.tcl
	@mkdir -p $(FLAT_CHECK)
	$(FLAT_ENV) $(PNR_RUN) flow/check_flat.tcl 2>&1 | tee $(FLAT_CHECK)/check.log

flat-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(LANE)/final.v $(LANE)/final.spef flow/check_flat.tcl
	@mkdir -p $(FLAT_CHECK)/bad
	awk '/^\*D_NET/ { net = 1; port = 0; count = 0 } \
	     net { block[++count] = $$0 } !net { print } \
	     net && /^\*P / && $$2 !~ /^clk_/ { port = 1 } \
	     net && /^\*END/ { section = ""; \
	       for (i = 1; i <= count; i++) { line = block[i]; split(line, field, " "); \
	         if (line ~ /^\*D_NET/ && port) line = field[1] " " field[2] " " field[3] * 10; \
	         else if (line ~ /^\*CAP/) section = "cap"; else if (line ~ /^\*(RES|END)/) section = ""; \
	         else if (section == "cap" && port && line ~ /^[0-9]/) line = field[1] " " field[2] " " field[3] * 10; \
	         print line } \
	       net = 0 }' $(LANE)/final.spef > $(FLAT_CHECK)/bad/lane.spef
	@echo "flat-bad: checking with $(FLAT_CHECK)/bad/lane.spef"
	@if $(FLAT_ENV) CHECK_LANE_SPEF=$(FLAT_CHECK)/bad/lane.spef $(PNR_RUN) flow/check_flat.tcl \
	    > $(FLAT_CHECK)/bad/check.log 2>&1; then \
	  echo "flat-bad: FAIL, the check passed the heavier lane ports"; exit 1; \
	fi
	@grep -E '^(check_flat: (FAIL|SS|FF)|flat_)' $(FLAT_CHECK)/bad/check.log
	@grep -q '^check_flat: FAIL, .*SS setup slack -[0-9.]* ps across a lane edge' $(FLAT_CHECK)/bad/check.log || \
	  { echo "flat-bad: FAIL, no negative setup slack across a lane edge"; exit 1; }
	@echo "flat-bad: PASS, the check failed on a path across the lane edge"

# Scan shift through every chain of a routed level
#
# The cell models are written from the kit's Liberty at run time. The
# chains, their clocks and lengths come from each level's stitch log, and
# lane copy k takes the top's chains 3 + 4k to 6 + 4k.
SCAN_SHIFT = $(CHECKS)/scan
SCAN_MODELS = $(wildcard tb/models/fakeram*.v)
SCAN_SOURCES = tests/scan/cell_models.py tests/scan/chain_table.py tests/scan/scan_shift_driver.sv $(SCAN_MODELS)
TOP_DIR ?= $(BUILD)/rxsync

.PHONY: lane-scan-shift top-scan-shift scan-shift-bad lane-check-targets top-check-targets targets-bad

# Write the chain table, cell models and file list: folder, bench, netlists, stitch logs
define scan_inputs
@mkdir -p $(1)
python3 tests/scan/chain_table.py $(4) --output $(1)/chains.txt
python3 tests/scan/cell_models.py --kit $(TECH)/kit.tcl --models $(SCAN_MODELS) --output $(1)/cells.v $(3)
@echo $(1)/cells.v $(SCAN_MODELS) $(3) tests/scan/scan_shift_driver.sv tests/scan/$(2).sv | tr ' ' '\n' > $(1)/files.f
endef

lane-scan-shift: $(LANE)/final.v $(LANE)/stitch.odb $(TECH)/kit.tcl $(SCAN_SOURCES) tests/scan/rxsync_lane_scan_tb.sv
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	$(call scan_inputs,$(SCAN_SHIFT)/rxsync_lane,rxsync_lane_scan_tb,$(LANE)/final.v,$(LANE)/stitch.log)
	$(call SIM_RUN,rxsync_lane_scan_tb,$(SCAN_SHIFT)/rxsync_lane/files.f,+chains=$(SCAN_SHIFT)/rxsync_lane/chains.txt) \
	  2>&1 | tee $(SCAN_SHIFT)/rxsync_lane/shift.log
	@grep -q '^SCAN PASS' $(SCAN_SHIFT)/rxsync_lane/shift.log || { echo "lane-scan-shift: no SCAN PASS in the log"; exit 1; }

TOP_SCAN_NETLISTS = $(TOP_DIR)/final.v $(LANE)/final.v
TOP_SCAN_STITCH = $(TOP_DIR)/stitch.log --block $(LANE)/stitch.log 4 3

top-scan-shift: $(TOP_DIR)/final.v $(TOP_DIR)/stitch.odb $(LANE)/final.v $(LANE)/stitch.odb $(TECH)/kit.tcl \
                $(SCAN_SOURCES) tests/scan/rxsync_scan_tb.sv
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	$(call scan_inputs,$(SCAN_SHIFT)/rxsync,rxsync_scan_tb,$(TOP_SCAN_NETLISTS),$(TOP_SCAN_STITCH))
	$(call SIM_RUN,rxsync_scan_tb,$(SCAN_SHIFT)/rxsync/files.f,+chains=$(SCAN_SHIFT)/rxsync/chains.txt) \
	  2>&1 | tee $(SCAN_SHIFT)/rxsync/shift.log
	@grep -q '^SCAN PASS' $(SCAN_SHIFT)/rxsync/shift.log || { echo "top-scan-shift: no SCAN PASS in the log"; exit 1; }

# The same shift through a lane netlist with the scan inputs of chain 1's
# first and last flop swapped must fail on chain 1 alone
SCAN_BAD = $(CHECKS)/scan_bad

scan-shift-bad: $(LANE)/final.v $(LANE)/stitch.odb $(TECH)/kit.tcl $(SCAN_SOURCES) tests/scan/rxsync_lane_scan_tb.sv \
                tests/scan/break_chain.py
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	@mkdir -p $(SCAN_BAD)
	python3 tests/scan/break_chain.py $(LANE)/final.v $(LANE)/stitch.log 1 $(SCAN_BAD)/final.v
	$(call scan_inputs,$(SCAN_BAD),rxsync_lane_scan_tb,$(SCAN_BAD)/final.v,$(LANE)/stitch.log)
	@echo "scan-shift-bad: shifting through $(SCAN_BAD)/final.v"
	@if $(call SIM_RUN,rxsync_lane_scan_tb,$(SCAN_BAD)/files.f,+chains=$(SCAN_BAD)/chains.txt) \
	    > $(SCAN_BAD)/shift.log 2>&1; then \
	  echo "scan-shift-bad: FAIL, the shift passed the broken chain"; exit 1; \
	fi
	@grep -E '^SCAN (ok|MISS)|SCAN FAIL' $(SCAN_BAD)/shift.log
	@grep -q '^SCAN MISS  chain 1 ' $(SCAN_BAD)/shift.log || \
	  { echo "scan-shift-bad: FAIL, no miss on chain 1"; exit 1; }
	@if grep '^SCAN MISS' $(SCAN_BAD)/shift.log | grep -vq '^SCAN MISS  chain 1 '; then \
	  echo "scan-shift-bad: FAIL, chains that were not broken missed as well"; exit 1; \
	fi
	@echo "scan-shift-bad: PASS, the shift failed on chain 1"

# SLVT share of the placed and routed level, and its stage margin
lane-check-targets: $(LANE)/place.odb $(LANE)/cts.odb $(LANE)/final.odb tests/targets/check_targets.py
	@mkdir -p $(CHECKS)/rxsync_lane
	python3 tests/targets/check_targets.py --level rxsync_lane --work $(LANE) 2>&1 | tee $(CHECKS)/rxsync_lane/targets.log

top-check-targets: $(TOP_DIR)/place.odb $(TOP_DIR)/cts.odb $(TOP_DIR)/final.odb tests/targets/check_targets.py
	@mkdir -p $(CHECKS)/rxsync
	python3 tests/targets/check_targets.py --level rxsync --work $(TOP_DIR) 2>&1 | tee $(CHECKS)/rxsync/targets.log

# The same check on the lane with a routed figures file of 30% SLVT and
# 30 ps of stage margin must fail on both
TARGETS_BAD = $(CHECKS)/targets_bad

targets-bad: $(LANE)/place.odb $(LANE)/cts.odb $(LANE)/final.odb tests/targets/check_targets.py \
             tests/targets/break_figures.awk
	rm -rf $(TARGETS_BAD)
	@mkdir -p $(TARGETS_BAD)
	cp $(LANE)/place.v $(LANE)/place.figures $(LANE)/cts.figures $(LANE)/final.v $(TARGETS_BAD)
	awk -f tests/targets/break_figures.awk $(LANE)/cts.figures $(LANE)/final.figures > $(TARGETS_BAD)/final.figures
	@echo "targets-bad: checking $(TARGETS_BAD)"
	@if python3 tests/targets/check_targets.py --level rxsync_lane --work $(TARGETS_BAD) > $(TARGETS_BAD)/check.log 2>&1; then \
	  echo "targets-bad: FAIL, the check passed the broken figures"; exit 1; \
	fi
	@grep -E 'MISS|FAIL|^slvt_pct|^stage_margin' $(TARGETS_BAD)/check.log
	@grep -q 'MISS  SLVT share final: 30.0%' $(TARGETS_BAD)/check.log || \
	  { echo "targets-bad: FAIL, no miss for the SLVT share"; exit 1; }
	@grep -q 'MISS  stage margin: .* 30.0 ps apart' $(TARGETS_BAD)/check.log || \
	  { echo "targets-bad: FAIL, no miss for the stage margin"; exit 1; }
	@echo "targets-bad: PASS, the check failed on the SLVT share and the stage margin"

# Fitted layer RC of each level
#
# The fit is the least-squares per-layer R and C that check_rc prints from
# the extraction of the routed level. It is written as a settings file of
# the level, which the flow sources after the kit's values; commit it when
# the fit is renewed, with the run it came from.
.PHONY: fit-layer-rc

fit-layer-rc: $(LANE)/final.odb $(TOP_DIR)/final.odb flow/check_rc.tcl
	@mkdir -p $(RC_CHECK)/fit
	-$(LANE_RC_ENV) $(PNR_RUN) flow/check_rc.tcl > $(RC_CHECK)/fit/rxsync_lane.log 2>&1
	-$(TOP_RC_ENV) $(PNR_RUN) flow/check_rc.tcl > $(RC_CHECK)/fit/rxsync.log 2>&1
	@for level in rxsync_lane rxsync; do \
	  grep -q '^check_rc: fit  set_layer_rc -layer M' $(RC_CHECK)/fit/$$level.log || \
	    { echo "fit-layer-rc: no fitted values for $$level"; exit 1; }; \
	  { echo "# $$level layer RC, fitted to extraction of the routed level"; \
	    echo "# Generated by make fit-layer-rc (flow/check_rc.tcl); units: kohm and fF per um"; \
	    sed -n 's/^check_rc: fit  \(set_layer_rc -layer M[0-9]* \)/\1/p' $(RC_CHECK)/fit/$$level.log; \
	  } > flow/$$level.layer_rc.tcl; \
	  echo "fit-layer-rc: wrote flow/$$level.layer_rc.tcl"; \
	done

# Static IR drop of the routed top
#
# The lanes draw the power of their own sign-off report and the SRAMs the
# specification's estimates. The bad input feeds each net at its one feed
# point nearest the die's south-west corner, so the check must fail on both.
IR_CHECK = $(BUILD)/ir
IR_LANE_REPORT ?= $(BUILD)/signoff/rxsync_lane/report.json
TOP_DIR ?= $(BUILD)/rxsync
IR_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(TOP_DIR) FLOW_TECH=$(TECH) \
         FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc \
         CHECK_LANE_REPORT=$(IR_LANE_REPORT)

# Feed points of both levels, written by the power grid stage, go into the
# [power] tables of the sign-off configurations
.PHONY: power-sources

power-sources: $(LANE)/power_sources.txt $(TOP_DIR)/power_sources.txt flow/power_sources.py
	python3 flow/power_sources.py $(LANE)/power_sources.txt signoff/rxsync_lane.toml
	python3 flow/power_sources.py $(TOP_DIR)/power_sources.txt signoff/rxsync.toml

.PHONY: top-check-ir ir-bad

top-check-ir: $(TOP_DIR)/final.odb $(TOP_DIR)/power_sources.txt $(IR_LANE_REPORT) flow/check_ir.tcl
	@mkdir -p $(IR_CHECK)/rxsync
	$(IR_ENV) CHECK_IR_DIR=$(IR_CHECK)/rxsync $(PNR_RUN) flow/check_ir.tcl 2>&1 | tee $(IR_CHECK)/rxsync/check.log

ir-bad: $(TOP_DIR)/final.odb $(TOP_DIR)/power_sources.txt $(IR_LANE_REPORT) flow/check_ir.tcl
	@mkdir -p $(IR_CHECK)/bad
	awk '/^#/ { print; next } \
	     !($$1 in point) || $$3 + $$4 < least[$$1] { point[$$1] = $$0; least[$$1] = $$3 + $$4 } \
	     END { for (net in point) print point[net] }' $(TOP_DIR)/power_sources.txt > $(IR_CHECK)/bad/power_sources.txt
	@echo "ir-bad: checking with $(IR_CHECK)/bad/power_sources.txt"
	@if $(IR_ENV) CHECK_IR_DIR=$(IR_CHECK)/bad CHECK_IR_SOURCES=$(IR_CHECK)/bad/power_sources.txt \
	    $(PNR_RUN) flow/check_ir.tcl > $(IR_CHECK)/bad/check.log 2>&1; then \
	  echo "ir-bad: FAIL, the check passed one feed point a net"; exit 1; \
	fi
	@grep -E '^(check_ir: (MISS|FAIL)|ir_drop_)' $(IR_CHECK)/bad/check.log
	@for net in VDD VSS; do \
	  grep -q "^check_ir: MISS  $$net drop " $(IR_CHECK)/bad/check.log || \
	    { echo "ir-bad: FAIL, no drop miss for $$net"; exit 1; }; \
	done
	@echo "ir-bad: PASS, the check failed on the drop of VDD and of VSS"
