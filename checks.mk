# Project checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
TECH ?= $(BUILD)/tech
LANE ?= $(BUILD)/rxsync_lane
TOP_DIR ?= $(BUILD)/rxsync
CHECKS ?= $(BUILD)/checks
# The design description whose RTL and bench the simulations take
DESIGN_JSON ?= design.json
# Core clock period of the functional mode, from the top's design description
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
CORE_PERIOD_PS := $(shell python3 -c 'print(round($(CORE_PERIOD_NS) * 1000))')

# Tool commands, when this file runs without the Makefile
ifndef PNR_RUN
include tools/tools.mk
endif

.PHONY: lane-check-floorplan check-floorplan-bad top-check-floorplan top-check-floorplan-bad xprop xprop-bad bench-probe bench-probe-bad \
        bench-probe-pending-bad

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

# Floorplan and scan targets of the placed top, read from its DEF with the
# lane's own views
TOP_CHECK_ENV = FLOW_LEVEL=rxsync FLOW_TECH=$(TECH) FLOW_WORK=$(TOP_DIR) CHECK_NETLIST=$(TOP_DIR)/synth.v

top-check-floorplan: $(TOP_DIR)/place.odb flow/check_floorplan.tcl flow/boundary_trace.tcl flow/rxsync.tcl flow/rxsync_lane.tcl
	@mkdir -p $(CHECKS)/rxsync
	$(TOP_CHECK_ENV) CHECK_LAYOUT=$(TOP_DIR)/place.def CHECK_STITCHED=1 \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/rxsync/floorplan.log

# The same check on the top with a lane flipped, an output pin on the east
# edge and two boundary registers far from their pins must fail, and on
# each fault
TOP_FLOORPLAN_BAD = $(CHECKS)/top_floorplan_bad

top-check-floorplan-bad: $(TOP_DIR)/place.odb tests/faults/break_top_floorplan.awk flow/check_floorplan.tcl flow/boundary_trace.tcl \
                         flow/rxsync.tcl flow/rxsync_lane.tcl
	@mkdir -p $(TOP_FLOORPLAN_BAD)
	awk -f tests/faults/break_top_floorplan.awk $(TOP_DIR)/place.def > $(TOP_FLOORPLAN_BAD)/place.def
	@echo "top-check-floorplan-bad: checking $(TOP_FLOORPLAN_BAD)/place.def"
	@if $(TOP_CHECK_ENV) CHECK_LAYOUT=$(TOP_FLOORPLAN_BAD)/place.def CHECK_STITCHED=1 \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(TOP_FLOORPLAN_BAD)/check.log 2>&1; then \
	  echo "top-check-floorplan-bad: FAIL, the check passed the broken layout"; exit 1; \
	fi
	@grep -E 'MISS|FAIL' $(TOP_FLOORPLAN_BAD)/check.log
	@grep -q 'MISS  lane orientation: u_lane2 is MX' $(TOP_FLOORPLAN_BAD)/check.log || \
	  { echo "top-check-floorplan-bad: FAIL, no miss for the flipped lane"; exit 1; }
	@grep -q 'MISS  pin side: .*out_data\[7\] on east edge' $(TOP_FLOORPLAN_BAD)/check.log || \
	  { echo "top-check-floorplan-bad: FAIL, no miss for the pin on the east edge"; exit 1; }
	@grep -q 'MISS  boundary registers: .* of u_lane3, .*gather_r\\\[82' $(TOP_FLOORPLAN_BAD)/check.log || \
	  { echo "top-check-floorplan-bad: FAIL, no miss for the capture register of lane 3"; exit 1; }
	@grep -q 'MISS  boundary registers: .* demodulator port registers, .*out_valid' $(TOP_FLOORPLAN_BAD)/check.log || \
	  { echo "top-check-floorplan-bad: FAIL, no miss for the out_valid register"; exit 1; }
	@echo "top-check-floorplan-bad: PASS, the check failed on the flipped lane, the pin on the east edge and both boundary registers"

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
	   python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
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

# Every bench run with the start latency probe bound to the design
#
# The probe reports the cycle in which the control takes the complete
# fine-CFO sum, so the bench checks the start word's offset from it on every
# stream and measures the start latency end to end.
BENCH_PROBE = $(CHECKS)/bench_probe

$(BENCH_PROBE)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(BENCH_PROBE)
	@{ ls tb/models/*.v; \
	   python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
	   echo tb/start_latency_probe.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'; } > $@

# A run that fails for a reason listed in signoff/pending under the key
# bench-probe/RUN is a listed miss, and such a row under which the run
# passes fails the check, as sign-off treats its own rows.
PENDING ?= signoff/pending
PROBE_ONLY ?=

bench-probe: $(BENCH_PROBE)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_PROBE)/runs.txt
	@[ -r $(PENDING) ] || { echo "bench-probe: FAIL, no list of open items $(PENDING)"; exit 1; }
	@failed=0; listed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  if [ -n "$(PROBE_ONLY)" ] && ! echo " $(PROBE_ONLY) " | grep -q " $$name "; then continue; fi; \
	  $(call SIM_RUN,rxsync_tb,$(BENCH_PROBE)/files.f,$$plusargs +start_probe +period_ns=$(CORE_PERIOD_NS)) \
	    > $(BENCH_PROBE)/$$name.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(BENCH_PROBE)/$$name.log | tail -n 1); \
	  offsets=$$(grep -o 'start word offset checked on [0-9]* streams' $(BENCH_PROBE)/$$name.log); \
	  latency=$$(grep '^FIGURE start_latency_cycles' $(BENCH_PROBE)/$$name.log); \
	  echo "bench-probe: $$name: $${verdict:-no verdict}, $${offsets:-no offset checked}, $${latency:-no latency}"; \
	  row=$$(awk -v key="bench-probe/$$name" '$$1 == key' $(PENDING)); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    if [ -n "$$row" ]; then echo "bench-probe: $$name passes under a row of $(PENDING): remove the row"; failed=$$((failed + 1)); fi; \
	  elif [ -n "$$row" ]; then \
	    echo "bench-probe: $$name: listed miss, $$(echo "$$row" | cut -c1-100)"; listed=$$((listed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_PROBE)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "bench-probe: FAIL, $$failed runs failed"; exit 1; fi; \
	if [ $$listed -ne 0 ]; then echo "bench-probe: OPEN, $$listed listed runs failed and every other run passed"; exit 0; fi; \
	echo "bench-probe: PASS"

# A row for a run that passes must fail the probe
bench-probe-pending-bad: $(BENCH_PROBE)/files.f
	@echo "bench-probe/late  a row for a run that passes" > $(BENCH_PROBE)/pending_bad
	@echo "bench-probe-pending-bad: run late under a row that lists it as a miss"
	@if $(MAKE) --no-print-directory -f checks.mk bench-probe PENDING=$(BENCH_PROBE)/pending_bad PROBE_ONLY=late \
	  > $(BENCH_PROBE)/pending_bad.log 2>&1; then \
	  echo "bench-probe-pending-bad: FAIL, the probe passed a row under which the run passes"; exit 1; fi
	@grep 'remove the row' $(BENCH_PROBE)/pending_bad.log || \
	  { echo "bench-probe-pending-bad: FAIL, no message on the row"; exit 1; }
	@echo "bench-probe-pending-bad: PASS, the probe failed on the row of a passing run"

# The probe's check must fail when it expects the start word one cycle early
bench-probe-bad: $(BENCH_PROBE)/files.f
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must give the simulator command))
	@echo "bench-probe-bad: run late, expecting the start word 11 cycles after the fine-CFO sum"
	@$(call SIM_RUN,rxsync_tb,$(BENCH_PROBE)/files.f,+test=late +start_probe +start_word_offset=11 +period_ns=$(CORE_PERIOD_NS)) \
	  > $(BENCH_PROBE)/late_bad.log 2>&1 || true
	@grep -E 'cycles after the fine-CFO sum was taken|^BENCH' $(BENCH_PROBE)/late_bad.log || true
	@grep -q '^BENCH FAIL' $(BENCH_PROBE)/late_bad.log || \
	  { echo "bench-probe-bad: FAIL, the run passed with the wrong offset"; exit 1; }
	@grep -q 'start word 12 cycles after the fine-CFO sum was taken, expected 11' $(BENCH_PROBE)/late_bad.log || \
	  { echo "bench-probe-bad: FAIL, the run did not fail on the offset"; exit 1; }
	@echo "bench-probe-bad: PASS, the check failed on the shifted offset"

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

check-flat: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TOP_DIR)/views/rxsync.func.sdc $(LANE)/final.v $(LANE)/final.spef flow/check_flat.tcl
	@mkdir -p $(FLAT_CHECK)
	$(FLAT_ENV) $(PNR_RUN) flow/check_flat.tcl 2>&1 | tee $(FLAT_CHECK)/check.log

flat-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TOP_DIR)/views/rxsync.func.sdc $(LANE)/final.v $(LANE)/final.spef flow/check_flat.tcl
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

# Other draws of the flow
#
# The layer RC fit and the stage table take three more routes of both
# levels: the whole flow from RTL, exactly as the main build runs it, with
# placement seeds 2, 3 and 4 (DRAW_SEEDS), each in its own build folder
# under build/draws/. The seed is part of each stage's content key, and a
# draw is built again only when its inputs change, the fitted layer RC
# among them.
DRAW_SEEDS ?= 2 3 4
DRAWS = $(BUILD)/draws
DRAW_ROUTES = $(foreach seed,$(DRAW_SEEDS),$(DRAWS)/seed$(seed)/rxsync/final.odb)

.PHONY: draws FORCE

$(DRAWS)/seed%/rxsync/final.odb: FORCE
	@mkdir -p $(DRAWS)
	@echo "draws: the flow with placement seed $*"
	$(MAKE) --no-print-directory -f Makefile BUILD=$(DRAWS)/seed$* FLOW_SEED=$* \
	  $(DRAWS)/seed$*/rxsync_lane/final.odb $(DRAWS)/seed$*/rxsync/final.odb > $(DRAWS)/seed$*.log 2>&1 || \
	  { tail -n 20 $(DRAWS)/seed$*.log; echo "draws: the flow with seed $* failed, see $(DRAWS)/seed$*.log"; exit 1; }

draws: $(DRAW_ROUTES)

# Fitted layer RC of each level
#
# The fit is made on the three draws, never on the main build, whose final
# route is judged by lane-check-rc and top-check-rc. check_rc writes each
# draw's nets with their extracted totals, and fit_layer_rc pools them
# into one least-squares fit per level. A layer keeps the kit's value
# unless 20,000 um and 1% of the draws' signal wire lie on it. The draws
# are routed with the fitted file in force, so a new fit changes them: a
# file stays as it is when the new fit lies within 5% of it on every
# layer, and is rewritten otherwise, after which the target can be run
# again. Commit the two files with the run that wrote them. The 5% is the
# fit's own uncertainty: single draws of the top spread by up to 14% on
# M5, and three rounds of refitting moved a layer by 7.2%, 3.2% and 4.5%.
FIT = $(BUILD)/fit
FIT_LEAST_WIRE = 20000
FIT_LEAST_SHARE = 1.0
FIT_TOLERANCE = 5.0
# Levels that the fit may rewrite
FIT_LEVELS = rxsync_lane rxsync

.PHONY: fit-layer-rc

# Net tables of one level's draws
define fit_tables
for seed in $(DRAW_SEEDS); do \
  echo "fit-layer-rc: reading $(1) of draw $$seed"; \
  FLOW_LEVEL=$(1) FLOW_WORK=$(DRAWS)/seed$$seed/$(1) FLOW_TECH=$(DRAWS)/seed$$seed/tech \
    FLOW_SDC=constraints/$(1).func.sdc FLOW_SDC_SHIFT=constraints/$(1).shift.sdc \
    CHECK_NET_TABLE=$(FIT)/$(1)_seed$$seed.nets $(PNR_RUN) flow/check_rc.tcl > $(FIT)/$(1)_seed$$seed.log 2>&1; \
  grep -q '^check_rc: wrote ' $(FIT)/$(1)_seed$$seed.log || \
    { echo "fit-layer-rc: no net table from $(DRAWS)/seed$$seed/$(1)"; exit 1; }; \
done
endef

fit-layer-rc: draws flow/check_rc.tcl flow/fit_layer_rc.py
	@mkdir -p $(FIT)
	$(foreach level,$(FIT_LEVELS),$(call fit_tables,$(level));)
	for level in $(FIT_LEVELS); do \
	  python3 flow/fit_layer_rc.py --level $$level --kit-rc $(DRAWS)/seed$(firstword $(DRAW_SEEDS))/tech/rc.tcl \
	    --least-wire $(FIT_LEAST_WIRE) --least-share $(FIT_LEAST_SHARE) \
	    --output flow/$$level.layer_rc.tcl --tolerance $(FIT_TOLERANCE) \
	    $(foreach seed,$(DRAW_SEEDS),seed$(seed)=$(FIT)/$${level}_seed$(seed).nets) \
	    | tee $(FIT)/$$level.fit.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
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

# ECO stage on a missed clock
#
# The lane's routed layout goes through the ECO stage again against a core
# clock 8 ps shorter than the routed lane can meet, so that it misses by
# about 8 ps. The stage must change cells and end with setup met on the
# tighter clock.
ECO_CHECK = $(BUILD)/eco
.PHONY: eco-repair

eco-repair: $(LANE)/route.odb flow/eco.tcl flow/kit_extract.tcl
	@mkdir -p $(ECO_CHECK)
	cp $(LANE)/route.odb $(LANE)/route.figures $(LANE)/route.spef $(ECO_CHECK)/
	@period=$$(awk '$$1 == "setup_slack_ps" { printf "%d", $(CORE_PERIOD_PS) - $$2 - 8 }' $(LANE)/route.figures); \
	[ -n "$$period" ] || { echo "eco-repair: FAIL, no routed setup slack in $(LANE)/route.figures"; exit 1; }; \
	sed "s/-period $(CORE_PERIOD_PS) /-period $$period /" constraints/rxsync_lane.func.sdc > $(ECO_CHECK)/tight.sdc; \
	grep -q -- "-period $$period " $(ECO_CHECK)/tight.sdc || { echo "eco-repair: FAIL, no core clock to tighten"; exit 1; }; \
	echo "eco-repair: ECO of the routed lane against a core clock of $$period ps"
	FLOW_LEVEL=rxsync_lane FLOW_WORK=$(ECO_CHECK) FLOW_TECH=$(TECH) FLOW_SDC=$(ECO_CHECK)/tight.sdc \
	  FLOW_SDC_SHIFT=constraints/rxsync_lane.shift.sdc $(PNR_RUN) -log $(ECO_CHECK)/eco.log flow/eco.tcl > /dev/null
	@head -2 $(ECO_CHECK)/eco.rpt
	@awk 'NR == 1 { if ($$4 + 0 >= 0) { print "eco-repair: FAIL, the routed lane met the tighter clock"; exit 1 } \
	               if ($$7 + 0 < 0) { print "eco-repair: FAIL, setup still missed after the ECO"; exit 1 } } \
	      NR == 2 { if ($$2 + $$4 + $$6 == 0) { print "eco-repair: FAIL, the ECO changed no cell"; exit 1 } }' $(ECO_CHECK)/eco.rpt
	@echo "eco-repair: PASS, the ECO stage repaired the missed setup"

# Slack from stage to stage, on the main build and the three draws
#
# Placement is timed here in both corners, since the flow times it at SS
# alone; the later stages come from the flow's own figures.
STAGE_MARGIN = 25

.PHONY: stage-table stage-table-bad

stage-table: $(LANE)/final.odb $(TOP_DIR)/final.odb draws flow/stage_timing.tcl tests/targets/stage_table.py
	@mkdir -p $(CHECKS)
	for build in $(BUILD) $(foreach seed,$(DRAW_SEEDS),$(DRAWS)/seed$(seed)); do \
	  for level in rxsync_lane rxsync; do \
	    echo "stage-table: timing the placement of $$build/$$level"; \
	    FLOW_LEVEL=$$level FLOW_WORK=$$build/$$level FLOW_TECH=$(TECH) CHECK_STAGE=place \
	      FLOW_SDC=constraints/$$level.func.sdc FLOW_SDC_SHIFT=constraints/$$level.shift.sdc \
	      $(PNR_RUN) flow/stage_timing.tcl > $$build/$$level/place_scenes.log 2>&1 || \
	      { tail -n 5 $$build/$$level/place_scenes.log; exit 1; }; \
	  done; \
	done
	status=0; for level in rxsync_lane rxsync; do \
	  python3 tests/targets/stage_table.py --level $$level --margin $(STAGE_MARGIN) main=$(BUILD)/$$level \
	    $(foreach seed,$(DRAW_SEEDS),seed$(seed)=$(DRAWS)/seed$(seed)/$$level) | tee $(CHECKS)/$$level.stages.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Signal wire by layer and region, with neighbours and supply metal
.PHONY: lane-wire-report top-wire-report

lane-wire-report: $(LANE)/final.odb flow/wire_report.tcl flow/fit_layer_rc.py
	@mkdir -p $(RC_CHECK)
	$(LANE_RC_ENV) WIRE_NET_TABLE=$(RC_CHECK)/rxsync_lane.regions.nets $(PNR_RUN) flow/wire_report.tcl 2>&1 \
	  | tee $(RC_CHECK)/rxsync_lane.wires.log
	@echo "lane-wire-report: capacitance of each layer by region"
	python3 flow/fit_layer_rc.py --level rxsync_lane route=$(RC_CHECK)/rxsync_lane.regions.nets \
	  | tee $(RC_CHECK)/rxsync_lane.regions.log

top-wire-report: $(TOP_DIR)/final.odb flow/wire_report.tcl flow/fit_layer_rc.py
	@mkdir -p $(RC_CHECK)
	$(TOP_RC_ENV) WIRE_NET_TABLE=$(RC_CHECK)/rxsync.regions.nets $(PNR_RUN) flow/wire_report.tcl 2>&1 \
	  | tee $(RC_CHECK)/rxsync.wires.log
	@echo "top-wire-report: capacitance of each layer by region"
	python3 flow/fit_layer_rc.py --level rxsync route=$(RC_CHECK)/rxsync.regions.nets | tee $(RC_CHECK)/rxsync.regions.log

# The stage table on two copies of the main lane's figures must fail on
# the copy whose routed setup slack lies 30 ps below the tree's, and pass
# the copy whose routed slack equals the tree's
STAGE_BAD = $(CHECKS)/stage_bad

stage-table-bad: $(LANE)/final.odb tests/targets/stage_table.py tests/targets/break_figures.awk
	rm -rf $(STAGE_BAD)
	@mkdir -p $(STAGE_BAD)/broken $(STAGE_BAD)/level
	@test -f $(LANE)/place.scenes || { echo "stage-table-bad: run make stage-table first"; exit 1; }
	for copy in broken level; do \
	  cp $(LANE)/place.scenes $(LANE)/cts.figures $(LANE)/global_route.figures $(STAGE_BAD)/$$copy; \
	done
	awk -f tests/targets/break_figures.awk $(LANE)/cts.figures $(LANE)/final.figures > $(STAGE_BAD)/broken/final.figures
	awk 'FNR == NR { if ($$1 == "setup_slack_func_SS_ps") slack = $$2; next } \
	     $$1 == "setup_slack_func_SS_ps" { $$2 = slack } { print }' \
	  $(LANE)/cts.figures $(LANE)/final.figures > $(STAGE_BAD)/level/final.figures
	@echo "stage-table-bad: tabulating $(STAGE_BAD)/broken and $(STAGE_BAD)/level"
	@if python3 tests/targets/stage_table.py --level rxsync_lane --margin $(STAGE_MARGIN) \
	    level=$(STAGE_BAD)/level broken=$(STAGE_BAD)/broken > $(STAGE_BAD)/table.log 2>&1; then \
	  echo "stage-table-bad: FAIL, the table passed the broken figures"; exit 1; \
	fi
	@grep -E 'MISS|ok |FAIL' $(STAGE_BAD)/table.log
	@grep -q 'MISS  broken: routed setup at SS 30.0 ps' $(STAGE_BAD)/table.log || \
	  { echo "stage-table-bad: FAIL, no miss for the broken copy"; exit 1; }
	@grep -q 'ok    level: routed setup at SS 0.0 ps' $(STAGE_BAD)/table.log || \
	  { echo "stage-table-bad: FAIL, the level copy did not pass"; exit 1; }
	@echo "stage-table-bad: PASS, the table failed on the broken copy alone"

# Slack of chosen endpoints of the top after the tree, at global route and
# routed, with the worst of each stage
STAGE_PINS ?= u_lane0/cfg_wdata[10] u_lane0/ctrl_read_start[8]

.PHONY: top-stage-paths

top-stage-paths: $(TOP_DIR)/final.odb flow/stage_timing.tcl
	@mkdir -p $(CHECKS)
	for stage in cts global_route final; do \
	  $(TOP_RC_ENV) CHECK_STAGE=$$stage CHECK_PINS='$(STAGE_PINS)' $(PNR_RUN) flow/stage_timing.tcl \
	    > $(CHECKS)/rxsync.paths_$$stage.log 2>&1 || { tail -n 5 $(CHECKS)/rxsync.paths_$$stage.log; exit 1; }; \
	  grep '^stage_timing' $(CHECKS)/rxsync.paths_$$stage.log; \
	done

# Core clock endpoints of a level by path class, with its clock gates
#
# CLASS_STAGE names the saved stage and CLASS_MARGIN_PS the slack below
# which an endpoint is listed. The bad case reads the class table without
# its multiplier and adder trees, so the placed lane must stop on one of
# its correlator endpoints.
PATHS = $(CHECKS)/paths
CLASS_STAGE ?= place
CLASS_MARGIN_PS ?= 0
CLASS_TABLE ?= flow/path_classes.txt
CLASS_ENV = CHECK_STAGE=$(CLASS_STAGE) CHECK_MARGIN_PS=$(CLASS_MARGIN_PS) CHECK_CLASSES=$(CLASS_TABLE) CHECK_OUT=$(PATHS)

.PHONY: lane-path-classes top-path-classes path-classes-bad

lane-path-classes: $(LANE)/$(CLASS_STAGE).odb flow/path_classes.tcl $(CLASS_TABLE)
	@mkdir -p $(PATHS)
	$(LANE_RC_ENV) $(CLASS_ENV) $(PNR_RUN) flow/path_classes.tcl 2>&1 \
	  | tee $(PATHS)/rxsync_lane.$(CLASS_STAGE).$(CLASS_MARGIN_PS)ps.log
	@grep -q '^path_classes: wrote ' $(PATHS)/rxsync_lane.$(CLASS_STAGE).$(CLASS_MARGIN_PS)ps.log || \
	  { echo "lane-path-classes: FAIL, the report did not finish"; exit 1; }

top-path-classes: $(TOP_DIR)/$(CLASS_STAGE).odb $(LANE)/views/rxsync_lane_ss.lib $(LANE)/views/rxsync_lane_ff.lib \
                  flow/path_classes.tcl $(CLASS_TABLE)
	@mkdir -p $(PATHS)
	$(TOP_RC_ENV) $(CLASS_ENV) $(PNR_RUN) flow/path_classes.tcl 2>&1 \
	  | tee $(PATHS)/rxsync.$(CLASS_STAGE).$(CLASS_MARGIN_PS)ps.log
	@grep -q '^path_classes: wrote ' $(PATHS)/rxsync.$(CLASS_STAGE).$(CLASS_MARGIN_PS)ps.log || \
	  { echo "top-path-classes: FAIL, the report did not finish"; exit 1; }

PATHS_BAD = $(PATHS)/bad
PATHS_BAD_MARGIN = 100

path-classes-bad: $(LANE)/place.odb flow/path_classes.tcl $(CLASS_TABLE)
	@mkdir -p $(PATHS_BAD)
	grep -v '^{multiplier and adder trees} ' $(CLASS_TABLE) > $(PATHS_BAD)/classes.txt
	@if cmp -s $(CLASS_TABLE) $(PATHS_BAD)/classes.txt; then \
	  echo "path-classes-bad: FAIL, $(CLASS_TABLE) has no multiplier class to take out"; exit 1; \
	fi
	@echo "path-classes-bad: classifying the placed lane below $(PATHS_BAD_MARGIN) ps with $(PATHS_BAD)/classes.txt"
	@if $(LANE_RC_ENV) CHECK_STAGE=place CHECK_MARGIN_PS=$(PATHS_BAD_MARGIN) CHECK_CLASSES=$(PATHS_BAD)/classes.txt \
	    CHECK_OUT=$(PATHS_BAD) $(PNR_RUN) flow/path_classes.tcl > $(PATHS_BAD)/check.log 2>&1; then \
	  echo "path-classes-bad: FAIL, the report passed a table without the multiplier class"; exit 1; \
	fi
	@grep 'unclassified endpoint' $(PATHS_BAD)/check.log || true
	@grep -Eq 'path_classes: unclassified endpoint u_(xcorr|autocorr|derotate|ring)\.' $(PATHS_BAD)/check.log || \
	  { echo "path-classes-bad: FAIL, the report did not stop on a multiplier endpoint"; exit 1; }
	@echo "path-classes-bad: PASS, the report stopped on the unclassified endpoint"

# Spare clusters of each level
#
# The record of the spare stage gives each spare's master and place. The
# check runs on the placed lane in continuous integration and on both final
# layouts in the sign-off. The top's check also reads the list of spares
# that metal-only changes use (SPARES_USED), one "cluster cell master" a
# line. It holds each listed spare to connected logic and every other spare
# to its ties, and counts a cluster complete while it keeps an unused cell
# of every kind.
SPARES_ENV = FLOW_TECH=$(TECH) $(PNR_RUN) flow/check_spares.tcl
SPARES_USED ?= eco/spares_used.txt
.PHONY: lane-check-spares top-check-spares lane-check-spares-place check-spares-bad

$(LANE)/spares.txt: $(LANE)/spares.odb
$(TOP_DIR)/spares.txt: $(TOP_DIR)/spares.odb

lane-check-spares: $(LANE)/final.odb $(LANE)/spares.txt flow/check_spares.tcl flow/rxsync_lane.tcl flow/cells/spare.txt
	@mkdir -p $(CHECKS)/rxsync_lane
	FLOW_LEVEL=rxsync_lane CHECK_LAYOUT=$(LANE)/final.odb CHECK_RECORD=$(LANE)/spares.txt \
	  $(SPARES_ENV) 2>&1 | tee $(CHECKS)/rxsync_lane/spares.log

lane-check-spares-place: $(LANE)/place.odb $(LANE)/spares.txt flow/check_spares.tcl flow/rxsync_lane.tcl flow/cells/spare.txt
	@mkdir -p $(CHECKS)/rxsync_lane
	FLOW_LEVEL=rxsync_lane CHECK_LAYOUT=$(LANE)/place.odb CHECK_RECORD=$(LANE)/spares.txt \
	  $(SPARES_ENV) 2>&1 | tee $(CHECKS)/rxsync_lane/spares_place.log

# The check stops on a list that names no spare, so an empty list, as on a
# new base, is read here and the check runs without it. SPARES_USED set
# empty checks a base layout while the list belongs to a change.
top-check-spares: $(TOP_DIR)/final.odb $(TOP_DIR)/spares.txt $(SPARES_USED) flow/check_spares.tcl flow/rxsync.tcl \
                  flow/cells/spare.txt
	@mkdir -p $(CHECKS)/rxsync
	@if [ -n "$(SPARES_USED)" ] && sed 's/#.*//' $(SPARES_USED) | grep -q '[^[:space:]]'; then used=$(SPARES_USED); \
	else used=; echo "top-check-spares: no spare in use ($(or $(SPARES_USED),no list given)), so every spare is held to its ties"; fi; \
	FLOW_LEVEL=rxsync CHECK_LAYOUT=$(TOP_DIR)/final.odb CHECK_RECORD=$(TOP_DIR)/spares.txt CHECK_USED=$$used \
	  $(SPARES_ENV) 2>&1 | tee $(CHECKS)/rxsync/spares.log

# The same check on the placed lane with its corner cluster removed and a
# spare flop taken out of its chain must fail, on both faults
SPARES_BAD = $(CHECKS)/spares_bad

check-spares-bad: $(LANE)/place.odb $(LANE)/spares.txt tests/faults/break_spares.tcl flow/check_spares.tcl
	@mkdir -p $(SPARES_BAD)
	BREAK_LAYOUT=$(LANE)/place.odb BREAK_OUT=$(SPARES_BAD)/place.odb BREAK_CLUSTER=core_r0_c0 \
	  BREAK_FLOP=spare_core_r2_c2_flop_0 $(PNR_RUN) tests/faults/break_spares.tcl > $(SPARES_BAD)/break.log 2>&1
	@echo "check-spares-bad: checking $(SPARES_BAD)/place.odb"
	@if FLOW_LEVEL=rxsync_lane CHECK_LAYOUT=$(SPARES_BAD)/place.odb CHECK_RECORD=$(LANE)/spares.txt \
	    $(SPARES_ENV) > $(SPARES_BAD)/check.log 2>&1; then \
	  echo "check-spares-bad: FAIL, the check passed the broken layout"; exit 1; \
	fi
	@grep -E 'MISS|FAIL' $(SPARES_BAD)/check.log
	@grep -q 'MISS  cluster core_r0_c0: spare_core_r0_c0_.* is missing' $(SPARES_BAD)/check.log || \
	  { echo "check-spares-bad: FAIL, no miss for the removed cluster"; exit 1; }
	@grep -q 'MISS  reach: [1-9][0-9]* of' $(SPARES_BAD)/check.log || \
	  { echo "check-spares-bad: FAIL, no miss for the cells that lost their cluster"; exit 1; }
	@grep -q 'MISS  cluster core_r2_c2: spare_core_r2_c2_flop_0 is not on a whole chain' $(SPARES_BAD)/check.log || \
	  { echo "check-spares-bad: FAIL, no miss for the flop out of its chain"; exit 1; }
	@echo "check-spares-bad: PASS, the check failed on the removed cluster and the flop out of its chain"
