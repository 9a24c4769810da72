# Release 1.4: a metal-only fix on release 1.3's routed top
#
# The RTL and bench changes are patches in eco/, applied to a copy in the
# build folder. The ECO stage reads a copy of release 1.3's routed top as
# its own start database and writes the changed top into a folder of its
# own, so release 1.3's databases stay as make builds them.

ECO_SRC := $(BUILD)/eco/src
FLUSH := $(BUILD)/rxsync_flush
FLUSH_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
FLUSH_CHANGE := eco/flush_change.txt
FLUSH_SPARES := eco/flush_spares.txt

FLUSH_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(FLUSH) FLOW_TECH=$(TECH) FLOW_SEED=$(FLOW_SEED) \
            FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc

.PHONY: eco-source flush flush-synth flush-route flush-views flush-handoff

# Patched copies of the RTL and the bench
$(ECO_SRC)/rtl.key: eco/rtl.patch $(TOP_RTL) FORCE
	$(key)
$(FLUSH_RTL) &: $(ECO_SRC)/rtl.key
	rm -rf $(ECO_SRC)/rtl
	cp -r rtl $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@echo "eco: patched copy of the RTL in $(ECO_SRC)"

$(ECO_SRC)/tb.key: eco/tb.patch tb/rxsync_tb.sv FORCE
	$(key)
$(ECO_SRC)/tb/rxsync_tb.sv: $(ECO_SRC)/tb.key
	rm -rf $(ECO_SRC)/tb
	cp -r tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	@echo "eco: patched copy of the bench in $(ECO_SRC)"

eco-source: $(FLUSH_RTL) $(ECO_SRC)/tb/rxsync_tb.sv

# The patched top, synthesized again: the reference for equivalence
$(FLUSH)/synth.key: $(FLUSH_RTL) $(LANE_VIEWS) constraints/rxsync.func.sdc flow/rxsync.tcl $(CELL_LISTS) \
                    $(SYNTH_SCRIPT) tools/tools.mk $(TECH)/kit.tcl $(TECH)/rc.tcl FORCE
	$(key)
$(FLUSH)/synth.v: $(FLUSH)/synth.key
	@echo "synthesis: rxsync with the flush patch"
	$(FLUSH_ENV) THREADS=$(THREADS) FLOW_RTL="$(FLUSH_RTL)" $(SYNTH_RUN) 2>&1 | tee $(FLUSH)/synth.log

# Start database: a copy of release 1.3's routed top, with the records of
# its earlier stages that the checks read
FLUSH_BASE_FILES := place.v place.def place.figures cts.figures stitch.log power_sources.txt
$(FLUSH)/start.key: $(TOP)/final.odb $(TOP)/final.spef $(addprefix $(TOP)/,$(FLUSH_BASE_FILES)) FORCE
	$(key)
$(FLUSH)/start.odb $(FLUSH)/start.spef $(addprefix $(FLUSH)/,$(FLUSH_BASE_FILES)) &: $(FLUSH)/start.key
	cp $(TOP)/final.odb $(FLUSH)/start.odb
	cp $(TOP)/final.spef $(FLUSH)/start.spef
	cp $(addprefix $(TOP)/,$(FLUSH_BASE_FILES)) $(FLUSH)/
	@echo "eco: start database $(FLUSH)/start.odb from $(TOP)/final.odb"

$(FLUSH)/spares.txt: $(TOP)/spares.txt
	cp $< $@

# The ECO: spares rewired, touched nets routed again, the kit's extraction
$(FLUSH)/final.key: $(FLUSH)/start.odb $(FLUSH)/start.spef $(FLUSH_CHANGE) $(FLUSH_SPARES) flow/metal_eco.tcl \
                    flow/rxsync.tcl constraints/rxsync.func.sdc constraints/rxsync.shift.sdc \
                    $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(FLUSH)/final.odb $(FLUSH)/final.def $(FLUSH)/final.v $(FLUSH)/final.spef $(FLUSH)/eco.rpt &: $(FLUSH)/final.key
	$(FLUSH_ENV) ECO_CHANGE=$(FLUSH_CHANGE) ECO_SPARES=$(FLUSH_SPARES) $(PNR_RUN) -log $(FLUSH)/eco.log flow/metal_eco.tcl

$(FLUSH)/gds.key: $(FLUSH)/final.odb $(LANE)/final.gds flow/gds.tcl $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(FLUSH)/final.gds: $(FLUSH)/gds.key
	$(FLUSH_ENV) $(PNR_RUN) -log $(FLUSH)/gds.log flow/gds.tcl

# Pictures of the ECO'd top, and of the changed nets over the cells
# around the used cluster
$(FLUSH)/final.eco.png: $(FLUSH)/final.odb $(FLUSH)/eco.rpt flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(FLUSH) FLOW_TECH=$(TECH) FLOW_STAGE=final FLOW_PICTURE=eco \
	  FLOW_PICTURE_REPORT=$(FLUSH)/eco.rpt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(FLUSH)/picture_eco.log 2>&1

$(FLUSH)/%.png: $(FLUSH)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(FLUSH) FLOW_TECH=$(TECH) FLOW_STAGE=$* \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(FLUSH)/picture_$*.log 2>&1

# Views of the ECO'd top, for chip integration
FLUSH_LIBS := $(foreach corner,ss tt ff,$(FLUSH)/views/rxsync_$(corner).lib)
$(FLUSH)/abstract.key: $(FLUSH)/final.odb $(LANE_LIBS) flow/abstract.tcl constraints/rxsync.func.sdc \
                       $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(FLUSH)/views/rxsync.lef $(FLUSH_LIBS) &: $(FLUSH)/abstract.key
	mkdir -p $(FLUSH)/views
	$(foreach corner,$(LANE_CORNERS),$(FLUSH_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
	  $(PNR_RUN) -log $(FLUSH)/abstract_$(corner).log flow/abstract.tcl &&) true

FLUSH_HANDOFF_VIEWS := $(foreach mode,func shift,$(FLUSH)/views/rxsync.$(mode).sdc) \
                       $(FLUSH)/views/rxsync_pg.v $(FLUSH)/views/rxsync_rc0.spef
$(FLUSH)/views.key: $(FLUSH)/final.odb $(LANE_LIBS) flow/views.tcl constraints/rxsync.func.sdc \
                    constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(FLUSH_HANDOFF_VIEWS) &: $(FLUSH)/views.key
	$(FLUSH_ENV) $(PNR_RUN) -log $(FLUSH)/views.log flow/views.tcl

# Rehearsal: the ECO stage on another copy of the start database, and
# sign-off timing on its result
FLUSH_REHEARSAL := $(BUILD)/rxsync_flush_rehearsal

.PHONY: flush-rehearsal
flush-rehearsal: $(FLUSH)/start.odb $(FLUSH)/start.spef $(FLUSH_CHANGE) $(FLUSH_SPARES) flow/metal_eco.tcl
	rm -rf $(FLUSH_REHEARSAL)
	mkdir -p $(FLUSH_REHEARSAL)
	cp $(FLUSH)/start.odb $(FLUSH)/start.spef $(FLUSH_REHEARSAL)/
	$(FLUSH_ENV) FLOW_WORK=$(FLUSH_REHEARSAL) ECO_CHANGE=$(FLUSH_CHANGE) ECO_SPARES=$(FLUSH_SPARES) \
	  $(PNR_RUN) -log $(FLUSH_REHEARSAL)/eco.log flow/metal_eco.tcl > /dev/null
	cat $(FLUSH_REHEARSAL)/eco.rpt
	$(SIGNOFF) run signoff/rxsync_flush.toml -D layout=$(FLUSH_REHEARSAL) --only corners,parasitics,slack \
	  --out $(BUILD)/signoff/rxsync_flush_rehearsal

flush-synth: $(FLUSH)/synth.v
flush-route: $(FLUSH)/final.odb $(FLUSH)/final.gds $(FLUSH)/final.png $(FLUSH)/final.eco.png
flush-views: $(FLUSH)/views/rxsync.lef $(FLUSH_LIBS) $(FLUSH_HANDOFF_VIEWS)
flush: eco-source flush-synth flush-route flush-views

# Hand-off views of the ECO'd top, checked as release 1.3's are, with the
# list of the spares that the change used
FLUSH_HANDOFF := $(BUILD)/handoff_flush

$(FLUSH_HANDOFF)/rxsync.key: $(FLUSH)/final.gds $(FLUSH)/final.v $(FLUSH)/final.def $(FLUSH)/final.odb \
                             $(FLUSH)/spares.txt $(FLUSH_SPARES) $(FLUSH)/views/rxsync.lef $(FLUSH_LIBS) $(LANE_LIBS) \
                             $(FLUSH_HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(key)
$(FLUSH_HANDOFF)/rxsync.checked: HANDOFF := $(FLUSH_HANDOFF)
$(FLUSH_HANDOFF)/rxsync.checked: $(FLUSH_HANDOFF)/rxsync.key
	$(call handoff_views,rxsync,$(FLUSH),$(FLUSH_ENV))
	cp $(FLUSH_SPARES) $(FLUSH_HANDOFF)/rxsync.spares_used.txt
	touch $@

$(FLUSH_HANDOFF)/rxsync.equiv.key: $(FLUSH)/final.v $(FLUSH)/synth.v $(LANE_LIBS) $(FLUSH_RTL) tools/equiv.tcl tools/tools.mk FORCE
	$(key)
$(FLUSH_HANDOFF)/rxsync.equiv.ok: $(FLUSH_HANDOFF)/rxsync.equiv.key $(FLUSH_HANDOFF)/rxsync.checked
	$(FLUSH_ENV) THREADS=$(THREADS) FLOW_RTL="$(FLUSH_RTL)" EQUIV_NETLIST=$(FLUSH_HANDOFF)/rxsync.v \
	  EQUIV_FOLDER=$(FLUSH)/equiv_final $(EQUIV_SCRIPT)
	touch $@

flush-handoff: $(FLUSH_HANDOFF)/rxsync.checked $(FLUSH_HANDOFF)/rxsync.equiv.ok
	@echo "handoff: views of the ECO'd top in $(FLUSH_HANDOFF), checked against its final run"

# The project's own checks on the ECO'd top
#
# Each runs as on release 1.3's top, with the ECO's folder as the top's and
# its results in folders of their own. Placement, clock tree, scan chains
# and grid are release 1.3's, so their records come from its folder.
FLUSH_CHECKS := $(BUILD)/checks_flush
FLUSH_CHECK_VARS = TOP_DIR=$(FLUSH) CHECKS=$(FLUSH_CHECKS) DESIGN_JSON=designs/rxsync_flush.json \
                   RC_CHECK=$(FLUSH_CHECKS)/rc FLAT_CHECK=$(FLUSH_CHECKS)/rc/flat IR_CHECK=$(FLUSH_CHECKS)/ir

.PHONY: flush-check-floorplan flush-scan-shift flush-check-targets flush-check-flat flush-check-ir flush-check-rc \
        flush-xprop flush-bench-probe flush-spares flush-spares-bad flush-checks

flush-check-floorplan: $(FLUSH)/final.def $(FLUSH)/synth.v flow/check_floorplan.tcl flow/rxsync.tcl flow/rxsync_lane.tcl
	@mkdir -p $(FLUSH_CHECKS)/rxsync
	FLOW_LEVEL=rxsync FLOW_TECH=$(TECH) FLOW_WORK=$(FLUSH) CHECK_NETLIST=$(FLUSH)/synth.v \
	  CHECK_LAYOUT=$(FLUSH)/final.def CHECK_STITCHED=1 \
	  $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(FLUSH_CHECKS)/rxsync/floorplan.log

flush-scan-shift: $(FLUSH)/final.v $(FLUSH)/stitch.log $(LANE)/final.v $(LANE)/stitch.odb $(TECH)/kit.tcl \
                  $(SCAN_SOURCES) tests/scan/rxsync_scan_tb.sv
	$(call scan_inputs,$(FLUSH_CHECKS)/scan/rxsync,rxsync_scan_tb,$(FLUSH)/final.v $(LANE)/final.v,$(FLUSH)/stitch.log --block $(LANE)/stitch.log 4 3)
	$(call SIM_RUN,rxsync_scan_tb,$(FLUSH_CHECKS)/scan/rxsync/files.f,+chains=$(FLUSH_CHECKS)/scan/rxsync/chains.txt) \
	  2>&1 | tee $(FLUSH_CHECKS)/scan/rxsync/shift.log
	@grep -q '^SCAN PASS' $(FLUSH_CHECKS)/scan/rxsync/shift.log || { echo "flush-scan-shift: no SCAN PASS in the log"; exit 1; }

flush-check-targets: $(FLUSH)/place.v $(FLUSH)/cts.figures $(FLUSH)/final.odb tests/targets/check_targets.py
	@mkdir -p $(FLUSH_CHECKS)/rxsync
	python3 tests/targets/check_targets.py --level rxsync --work $(FLUSH) 2>&1 | tee $(FLUSH_CHECKS)/rxsync/targets.log

flush-check-flat: $(FLUSH)/final.v $(FLUSH)/final.spef $(FLUSH)/views/rxsync.func.sdc
	$(MAKE) --no-print-directory check-flat $(FLUSH_CHECK_VARS)

flush-check-ir: $(FLUSH)/final.odb $(FLUSH)/power_sources.txt
	$(MAKE) --no-print-directory top-check-ir $(FLUSH_CHECK_VARS)

flush-check-rc: $(FLUSH)/final.odb
	$(MAKE) --no-print-directory top-check-rc $(FLUSH_CHECK_VARS)

flush-xprop: eco-source
	$(MAKE) --no-print-directory -f checks.mk xprop $(FLUSH_CHECK_VARS)

flush-bench-probe: eco-source
	$(MAKE) --no-print-directory -f checks.mk bench-probe $(FLUSH_CHECK_VARS)

# The spare check with the list of used spares, and on the same layout with
# a used spare left off the list, where it must fail
FLUSH_SPARE_VARS = FLUSH_LAYOUT=$(FLUSH)/final.odb FLUSH_RECORD=$(FLUSH)/spares.txt FLUSH_USED=$(FLUSH_SPARES) \
                   CHECKS=$(FLUSH_CHECKS)

flush-spares: $(FLUSH)/final.odb $(FLUSH)/spares.txt
	$(MAKE) --no-print-directory flush-check-spares $(FLUSH_SPARE_VARS)

flush-spares-bad: $(FLUSH)/final.odb $(FLUSH)/spares.txt
	$(MAKE) --no-print-directory flush-check-spares-bad $(FLUSH_SPARE_VARS)

flush-checks: flush-check-floorplan flush-scan-shift flush-check-targets flush-check-flat flush-check-ir \
              flush-check-rc flush-xprop flush-bench-probe flush-spares flush-spares-bad
