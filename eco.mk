# Release 1.2: detection statistics by a functional ECO on release 1.1
#
# The RTL and bench changes are patches in eco/, applied to a copy in the
# build folder. The ECO stage reads the routed top of release 1.1 and
# writes the changed top into a folder of its own, so release 1.1's
# databases stay as make builds them.

ECO_SRC := $(BUILD)/eco/src
STATS := $(BUILD)/rxsync_stats
STATS_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL)) $(ECO_SRC)/rtl/top/sync_stats.sv
include tools/patch.mk

STATS_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(STATS) FLOW_TECH=$(TECH) FLOW_SEED=$(FLOW_SEED) \
            FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc

.PHONY: eco-source stats stats-synth stats-patch stats-route stats-views

# Patched copy of the RTL and the bench
$(ECO_SRC)/source.key: eco/rtl.patch eco/tb.patch $(TOP_RTL) tb/rxsync_tb.sv FORCE
	$(key)
$(STATS_RTL) $(ECO_SRC)/tb/rxsync_tb.sv &: $(ECO_SRC)/source.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	@echo "eco: patched copy of the RTL and bench in $(ECO_SRC)"

eco-source: $(STATS_RTL)

# The whole patched top, synthesized again: the reference for equivalence
$(STATS)/synth.key: $(STATS_RTL) $(LANE_VIEWS) constraints/rxsync.func.sdc flow/rxsync.tcl $(CELL_LISTS) \
                    $(SYNTH_SCRIPT) tools/tools.mk $(TECH)/kit.tcl $(TECH)/rc.tcl FORCE
	$(key)
$(STATS)/synth.v: $(STATS)/synth.key
	@echo "synthesis: rxsync with the statistics patch"
	$(STATS_ENV) THREADS=$(THREADS) FLOW_RTL="$(STATS_RTL)" $(SYNTH_RUN) 2>&1 | tee $(STATS)/synth.log

# The patch alone: the new unit and its join to release 1.1's nets
$(STATS)/patch/patch.key: $(ECO_SRC)/rtl/top/sync_stats.sv eco/stats_join.sv eco/stats_join.sdc flow/rxsync.tcl \
                          $(CELL_LISTS) $(PATCH_SYNTH_SCRIPT) tools/patch.mk tools/tools.mk $(TECH)/kit.tcl $(TECH)/rc.tcl FORCE
	$(key)
$(STATS)/patch/stats_join.v: $(STATS)/patch/patch.key
	@echo "synthesis: statistics patch alone"
	$(STATS_ENV) THREADS=$(THREADS) PATCH_TOP=stats_join PATCH_SDC=eco/stats_join.sdc PATCH_NETLIST=$@ \
	  PATCH_RTL="$(ECO_SRC)/rtl/top/sync_stats.sv eco/stats_join.sv" $(PATCH_SYNTH_RUN) 2>&1 | tee $(STATS)/patch/synth.log

# The ECO on the routed top of release 1.1
$(STATS)/final.key: $(TOP)/final.odb $(TOP)/final.spef $(TOP)/stitch.log $(STATS)/patch/stats_join.v \
                    flow/stats_eco.tcl flow/rxsync.tcl constraints/rxsync.func.sdc constraints/rxsync.shift.sdc \
                    $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(STATS)/final.odb $(STATS)/final.def $(STATS)/final.v $(STATS)/final.spef $(STATS)/stitch.log &: $(STATS)/final.key
	$(STATS_ENV) ECO_START=$(TOP)/final.odb ECO_PATCH=$(STATS)/patch/stats_join.v \
	  $(PNR_RUN) -log $(STATS)/stats_eco.log flow/stats_eco.tcl

$(STATS)/gds.key: $(STATS)/final.odb $(LANE)/final.gds flow/gds.tcl $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(STATS)/final.gds: $(STATS)/gds.key
	$(STATS_ENV) $(PNR_RUN) -log $(STATS)/gds.log flow/gds.tcl

# Pictures of the ECO'd top: routed with the grid, and its cells and lower
# wiring alone for the README
$(STATS)/final.cells.png: $(STATS)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(STATS) FLOW_TECH=$(TECH) FLOW_STAGE=final FLOW_PICTURE=cells \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(STATS)/picture_cells.log 2>&1

$(STATS)/%.png: $(STATS)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(STATS) FLOW_TECH=$(TECH) FLOW_STAGE=$* \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(STATS)/picture_$*.log 2>&1

# Views of the ECO'd top, for chip integration
STATS_LIBS := $(foreach corner,ss tt ff,$(STATS)/views/rxsync_$(corner).lib)
$(STATS)/abstract.key: $(STATS)/final.odb $(LANE_LIBS) flow/abstract.tcl constraints/rxsync.func.sdc \
                       $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(STATS)/views/rxsync.lef $(STATS_LIBS) &: $(STATS)/abstract.key
	mkdir -p $(STATS)/views
	$(foreach corner,$(LANE_CORNERS),$(STATS_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
	  $(PNR_RUN) -log $(STATS)/abstract_$(corner).log flow/abstract.tcl &&) true

STATS_HANDOFF_VIEWS := $(foreach mode,func shift,$(STATS)/views/rxsync.$(mode).sdc) \
                       $(STATS)/views/rxsync_pg.v $(STATS)/views/rxsync_rc0.spef
$(STATS)/views.key: $(STATS)/final.odb $(LANE_LIBS) flow/views.tcl constraints/rxsync.func.sdc \
                    constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(STATS_HANDOFF_VIEWS) &: $(STATS)/views.key
	$(STATS_ENV) $(PNR_RUN) -log $(STATS)/views.log flow/views.tcl

stats-synth: $(STATS)/synth.v
stats-patch: $(STATS)/patch/stats_join.v
stats-route: $(STATS)/final.odb $(STATS)/final.gds $(STATS)/final.png $(STATS)/final.cells.png
stats-views: $(STATS)/views/rxsync.lef $(STATS_LIBS) $(STATS_HANDOFF_VIEWS)
stats: stats-synth stats-route stats-views

# Hand-off views of the ECO'd top, checked as release 1.1's are
STATS_HANDOFF := $(BUILD)/handoff_stats

$(STATS_HANDOFF)/rxsync.key: $(STATS)/final.gds $(STATS)/final.v $(STATS)/final.def $(STATS)/final.odb \
                             $(STATS)/views/rxsync.lef $(STATS_LIBS) $(LANE_LIBS) $(STATS_HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(key)
$(STATS_HANDOFF)/rxsync.checked: HANDOFF := $(STATS_HANDOFF)
$(STATS_HANDOFF)/rxsync.checked: $(STATS_HANDOFF)/rxsync.key
	$(call handoff_views,rxsync,$(STATS),$(STATS_ENV))
	touch $@

$(STATS_HANDOFF)/rxsync.equiv.key: $(STATS)/final.v $(STATS)/synth.v $(LANE_LIBS) $(STATS_RTL) tools/equiv.tcl tools/tools.mk FORCE
	$(key)
$(STATS_HANDOFF)/rxsync.equiv.ok: $(STATS_HANDOFF)/rxsync.equiv.key $(STATS_HANDOFF)/rxsync.checked
	$(STATS_ENV) THREADS=$(THREADS) FLOW_RTL="$(STATS_RTL)" EQUIV_NETLIST=$(STATS_HANDOFF)/rxsync.v \
	  EQUIV_FOLDER=$(STATS)/equiv_final $(EQUIV_SCRIPT)
	touch $@

stats-handoff: $(STATS_HANDOFF)/rxsync.checked $(STATS_HANDOFF)/rxsync.equiv.ok
	@echo "handoff: views of the ECO'd top in $(STATS_HANDOFF), checked against its final run"

# The project's own checks on the ECO'd top
#
# Each runs as on release 1.1, with the ECO's folder as the top's and its
# results in a checks folder of their own. The grid is that of release
# 1.1, so its supply points are copied.
STATS_CHECKS := $(BUILD)/checks_stats
STATS_CHECK_VARS = TOP_DIR=$(STATS) CHECKS=$(STATS_CHECKS) DESIGN_JSON=designs/rxsync_stats.patched.json \
                   RC_CHECK=$(STATS_CHECKS)/rc FLAT_CHECK=$(STATS_CHECKS)/rc/flat IR_CHECK=$(STATS_CHECKS)/ir

$(STATS)/power_sources.txt: $(TOP)/power_sources.txt
	cp $< $@

.PHONY: stats-handoff stats-check-floorplan stats-scan-shift stats-check-flat stats-check-ir stats-check-rc \
        stats-xprop stats-bench-probe stats-checks

stats-check-floorplan: $(STATS)/final.def $(STATS)/synth.v flow/check_floorplan.tcl flow/rxsync.tcl flow/rxsync_lane.tcl
	@mkdir -p $(STATS_CHECKS)/rxsync
	FLOW_LEVEL=rxsync FLOW_TECH=$(TECH) FLOW_WORK=$(STATS) CHECK_NETLIST=$(STATS)/synth.v \
	  CHECK_LAYOUT=$(STATS)/final.def CHECK_STITCHED=1 \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(STATS_CHECKS)/rxsync/floorplan.log

stats-scan-shift: $(STATS)/final.v $(STATS)/stitch.log $(LANE)/final.v $(LANE)/stitch.odb $(TECH)/kit.tcl \
                  $(SCAN_SOURCES) tests/scan/rxsync_scan_tb.sv
	$(call scan_inputs,$(STATS_CHECKS)/scan/rxsync,rxsync_scan_tb,$(STATS)/final.v $(LANE)/final.v,$(STATS)/stitch.log --block $(LANE)/stitch.log 4 3)
	$(call SIM_RUN,rxsync_scan_tb,$(STATS_CHECKS)/scan/rxsync/files.f,+chains=$(STATS_CHECKS)/scan/rxsync/chains.txt) \
	  2>&1 | tee $(STATS_CHECKS)/scan/rxsync/shift.log
	@grep -q '^SCAN PASS' $(STATS_CHECKS)/scan/rxsync/shift.log || { echo "stats-scan-shift: no SCAN PASS in the log"; exit 1; }

stats-check-flat: $(STATS)/final.v $(STATS)/final.spef $(STATS)/views/rxsync.func.sdc
	$(MAKE) --no-print-directory check-flat $(STATS_CHECK_VARS)

stats-check-ir: $(STATS)/final.odb $(STATS)/power_sources.txt
	$(MAKE) --no-print-directory top-check-ir $(STATS_CHECK_VARS)

stats-check-rc: $(STATS)/final.odb
	$(MAKE) --no-print-directory top-check-rc $(STATS_CHECK_VARS)

stats-xprop: eco-source
	$(MAKE) --no-print-directory -f checks.mk xprop $(STATS_CHECK_VARS)

stats-bench-probe: eco-source
	$(MAKE) --no-print-directory -f checks.mk bench-probe $(STATS_CHECK_VARS)

stats-checks: stats-check-floorplan stats-scan-shift stats-check-flat stats-check-ir stats-check-rc stats-xprop stats-bench-probe
