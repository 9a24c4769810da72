# rxsync build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build
KIT ?= $(FLOW_HOME)/platforms/asap7
TECH := $(BUILD)/tech
LANE := $(BUILD)/rxsync_lane
TOP := $(BUILD)/rxsync

RTL_COMMON := rtl/rxsync_pkg.sv $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))
CELL_LISTS := $(sort $(wildcard flow/cells/*.txt))
# Placement seed of another draw of the flow, empty in the main build
FLOW_SEED ?=
LAYOUT_COMMON := flow/common.tcl flow/kit_extract.tcl $(PNR_HOOKS) $(wildcard flow/*.layer_rc.tcl) $(CELL_LISTS) $(TECH)/kit.tcl $(TECH)/rc.tcl $(TECH)/tracks.tcl

.PHONY: all lane lane-tech lane-synth lane-floorplan lane-power lane-scan lane-global-place lane-spares \
        lane-stitch lane-place lane-picture lane-cts lane-global-route lane-route lane-eco lane-views lane-abstract \
        lane-equiv top top-synth top-floorplan top-power \
        top-scan top-global-place top-spares top-stitch top-place top-picture top-cts top-global-route top-route top-eco top-views \
        handoff ci ci-flow clean-lane clean-top FORCE

all: lane top

# Content keys
#
# A key holds the sums of a stage's inputs, tool versions included. It is
# rewritten only when they change, so a stage runs again only when the
# content of an input changed, whatever the file dates say.
define key
@mkdir -p $(@D)
@{ echo "$(KIT)"; $(if $(FLOW_SEED),echo "seed $(FLOW_SEED)";) \
   $(TOOL_VERSIONS); sha256sum $(filter-out FORCE,$^); } > $@.new 2>&1
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "key: $@ changed"; fi
endef

# Layout stage, run with the level's settings
define layout
$(PNR_RUN) -log $(@D)/$(1).log flow/$(2)
endef

LANE_ENV = FLOW_LEVEL=rxsync_lane FLOW_WORK=$(LANE) FLOW_TECH=$(TECH) FLOW_SEED=$(FLOW_SEED) \
           FLOW_SDC=constraints/rxsync_lane.func.sdc FLOW_SDC_SHIFT=constraints/rxsync_lane.shift.sdc

# Technology set-up
$(TECH)/tech.key: flow/tech.tcl FORCE
	$(key)

$(TECH)/kit.tcl $(TECH)/rc.tcl $(TECH)/tracks.tcl &: $(TECH)/tech.key
	tclsh flow/tech.tcl $(KIT) $(TECH)

# Lane: synthesis
$(LANE)/synth.key: $(LANE_RTL) constraints/rxsync_lane.func.sdc flow/rxsync_lane.tcl $(CELL_LISTS) \
                   $(SYNTH_SCRIPT) tools/tools.mk $(TECH)/kit.tcl $(TECH)/rc.tcl FORCE
	$(key)

$(LANE)/synth.v: $(LANE)/synth.key
	@echo "synthesis: rxsync_lane"
	$(LANE_ENV) THREADS=$(THREADS) FLOW_RTL="$(LANE_RTL)" \
	  $(SYNTH_RUN) 2>&1 | tee $(LANE)/synth.log

# Lane: layout stages, each from the database of the one before
$(LANE)/floorplan.key: $(LANE)/synth.v flow/rxsync_lane.floorplan.tcl flow/rxsync_lane.tcl \
                       constraints/rxsync_lane.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/floorplan.odb: $(LANE)/floorplan.key
	$(LANE_ENV) $(call layout,floorplan,rxsync_lane.floorplan.tcl)

$(LANE)/power.key: $(LANE)/floorplan.odb flow/rxsync_lane.power.tcl flow/rxsync_lane.tcl \
                   $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/power.odb: $(LANE)/power.key
	$(LANE_ENV) $(call layout,power,rxsync_lane.power.tcl)

$(LANE)/scan.key: $(LANE)/power.odb flow/scan_swap.tcl flow/rxsync_lane.tcl $(LAYOUT_COMMON) \
                  constraints/rxsync_lane.func.sdc tools/tools.mk FORCE
	$(key)
$(LANE)/scan.odb: $(LANE)/scan.key
	$(LANE_ENV) $(call layout,scan,scan_swap.tcl)

$(LANE)/global_place.key: $(LANE)/scan.odb flow/global_place.tcl flow/rxsync_lane.tcl \
                          constraints/rxsync_lane.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/global_place.odb: $(LANE)/global_place.key
	$(LANE_ENV) $(call layout,global_place,global_place.tcl)

$(LANE)/spares.key: $(LANE)/global_place.odb flow/spares.tcl flow/rxsync_lane.tcl \
                    constraints/rxsync_lane.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/spares.odb: $(LANE)/spares.key
	$(LANE_ENV) $(call layout,spares,spares.tcl)

$(LANE)/stitch.key: $(LANE)/spares.odb flow/scan_stitch.tcl flow/rxsync_lane.tcl \
                    constraints/rxsync_lane.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/stitch.odb: $(LANE)/stitch.key
	$(LANE_ENV) $(call layout,stitch,scan_stitch.tcl)

$(LANE)/place.key: $(LANE)/stitch.odb flow/place.tcl flow/timing_mode.tcl flow/rxsync_lane.tcl constraints/rxsync_lane.func.sdc \
                   constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/place.odb: $(LANE)/place.key
	$(LANE_ENV) $(call layout,place,place.tcl)
	$(LANE_ENV) FLOW_STAGE=place FLOW_MODE=shift FLOW_MODE_SDC=constraints/rxsync_lane.shift.sdc \
	  $(call layout,place_shift,timing_mode.tcl)

# Lane: clock tree, routing and GDS
$(LANE)/cts.key: $(LANE)/place.odb flow/cts.tcl flow/rxsync_lane.tcl constraints/rxsync_lane.func.sdc \
                 constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/cts.odb: $(LANE)/cts.key
	$(LANE_ENV) $(call layout,cts,cts.tcl)

$(LANE)/global_route.key: $(LANE)/cts.odb flow/global_route.tcl flow/rxsync_lane.tcl constraints/rxsync_lane.func.sdc \
                          $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/global_route.odb: $(LANE)/global_route.key
	$(LANE_ENV) $(call layout,global_route,global_route.tcl)

$(LANE)/route.key: $(LANE)/global_route.odb flow/route.tcl flow/rxsync_lane.tcl \
                   constraints/rxsync_lane.func.sdc constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/route.odb: $(LANE)/route.key
	$(LANE_ENV) $(call layout,route,route.tcl)

# Lane: timing ECO on the routed layout, which writes the final layout
$(LANE)/final.key: $(LANE)/route.odb flow/eco.tcl flow/rxsync_lane.tcl \
                   constraints/rxsync_lane.func.sdc constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/final.key
	$(LANE_ENV) $(call layout,eco,eco.tcl)

$(LANE)/gds.key: $(LANE)/final.odb flow/gds.tcl $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/final.gds: $(LANE)/gds.key
	$(LANE_ENV) $(call layout,gds,gds.tcl)

# Equivalence of the placed lane and the RTL
$(LANE)/place.v: $(LANE)/place.odb
$(LANE)/equiv.key: $(LANE)/place.v $(LANE)/synth.v $(LANE_RTL) tools/equiv.tcl tools/tools.mk FORCE
	$(key)
$(LANE)/equiv.ok: $(LANE)/equiv.key
	$(LANE_ENV) THREADS=$(THREADS) FLOW_RTL="$(LANE_RTL)" EQUIV_NETLIST=$(LANE)/place.v $(EQUIV_SCRIPT)
	touch $@

# Pictures of the placed and the routed lane, and of its spare clusters
$(LANE)/final.spares.png: $(LANE)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync_lane FLOW_WORK=$(LANE) FLOW_TECH=$(TECH) FLOW_STAGE=final FLOW_PICTURE=spares \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(LANE)/picture_spares.log 2>&1

$(LANE)/%.png: $(LANE)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync_lane FLOW_WORK=$(LANE) FLOW_TECH=$(TECH) FLOW_STAGE=$* \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(LANE)/picture_$*.log 2>&1

# Lane block views for the top, from the routed lane: LEF, and Liberty for
# each corner in its own session
LANE_CORNERS := SS TT FF
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE)/views/rxsync_lane_$(corner).lib)
$(LANE)/abstract.key: $(LANE)/final.odb flow/abstract.tcl constraints/rxsync_lane.func.sdc \
                      $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/views/rxsync_lane.lef $(LANE_LIBS) &: $(LANE)/abstract.key
	mkdir -p $(LANE)/views
	$(foreach corner,$(LANE_CORNERS),$(LANE_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
	  $(call layout,abstract_$(corner),abstract.tcl) &&) true

# Lane hand-off views from the routed lane: constraints by mode, SPEF of
# each extraction model and the netlist with supplies, taps and fill
LANE_HANDOFF_VIEWS := $(foreach mode,func shift,$(LANE)/views/rxsync_lane.$(mode).sdc) \
                      $(LANE)/views/rxsync_lane_pg.v $(LANE)/views/rxsync_lane_rc0.spef
$(LANE)/views.key: $(LANE)/final.odb flow/views.tcl constraints/rxsync_lane.func.sdc \
                   constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE_HANDOFF_VIEWS) &: $(LANE)/views.key
	$(LANE_ENV) $(call layout,views,views.tcl)

lane-tech: $(TECH)/kit.tcl
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-power: $(LANE)/power.odb
lane-scan: $(LANE)/scan.odb
lane-global-place: $(LANE)/global_place.odb
lane-spares: $(LANE)/spares.odb
lane-stitch: $(LANE)/stitch.odb
lane-place: $(LANE)/place.odb
lane-picture: $(LANE)/place.png
lane-cts: $(LANE)/cts.odb
lane-global-route: $(LANE)/global_route.odb
lane-eco: $(LANE)/final.odb
lane-route: $(LANE)/final.odb $(LANE)/final.gds $(LANE)/final.png $(LANE)/final.spares.png
lane-views: $(LANE)/views/rxsync_lane.lef $(LANE_LIBS) $(LANE_HANDOFF_VIEWS)
lane-abstract: lane-views
lane-equiv: $(LANE)/equiv.ok
lane: lane-place lane-picture lane-equiv lane-route lane-views

# Top: the four lanes come in as the placed lane's views
TOP_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(TOP) FLOW_TECH=$(TECH) FLOW_SEED=$(FLOW_SEED) \
          FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc
LANE_VIEWS := $(LANE)/views/rxsync_lane.lef $(LANE)/views/rxsync_lane_ss.lib

$(TOP)/synth.key: $(TOP_RTL) $(LANE_VIEWS) constraints/rxsync.func.sdc flow/rxsync.tcl $(CELL_LISTS) \
                  $(SYNTH_SCRIPT) tools/tools.mk $(TECH)/kit.tcl $(TECH)/rc.tcl FORCE
	$(key)
$(TOP)/synth.v: $(TOP)/synth.key
	@echo "synthesis: rxsync"
	$(TOP_ENV) THREADS=$(THREADS) FLOW_RTL="$(TOP_RTL)" $(SYNTH_RUN) 2>&1 | tee $(TOP)/synth.log

$(TOP)/floorplan.key: $(TOP)/synth.v $(LANE_VIEWS) flow/rxsync.floorplan.tcl flow/rxsync.tcl \
                      constraints/rxsync.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(TOP_ENV) $(call layout,floorplan,rxsync.floorplan.tcl)

$(TOP)/power.key: $(TOP)/floorplan.odb flow/rxsync.power.tcl flow/rxsync.tcl flow/rxsync_lane.tcl \
                  $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/power.odb: $(TOP)/power.key
	$(TOP_ENV) $(call layout,power,rxsync.power.tcl)

$(TOP)/scan.key: $(TOP)/power.odb flow/scan_swap.tcl flow/rxsync.tcl $(LAYOUT_COMMON) \
                 constraints/rxsync.func.sdc tools/tools.mk FORCE
	$(key)
$(TOP)/scan.odb: $(TOP)/scan.key
	$(TOP_ENV) $(call layout,scan,scan_swap.tcl)

$(TOP)/global_place.key: $(TOP)/scan.odb flow/global_place.tcl flow/boundary_regions.tcl flow/boundary_trace.tcl flow/rxsync.tcl \
                         constraints/rxsync.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/global_place.odb: $(TOP)/global_place.key
	$(TOP_ENV) $(call layout,global_place,global_place.tcl)

$(TOP)/spares.key: $(TOP)/global_place.odb flow/spares.tcl flow/rxsync.tcl \
                   constraints/rxsync.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/spares.odb: $(TOP)/spares.key
	$(TOP_ENV) $(call layout,spares,spares.tcl)

$(TOP)/stitch.key: $(TOP)/spares.odb flow/scan_stitch.tcl flow/rxsync.tcl \
                   constraints/rxsync.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/stitch.odb: $(TOP)/stitch.key
	$(TOP_ENV) $(call layout,stitch,scan_stitch.tcl)

$(TOP)/place.key: $(TOP)/stitch.odb flow/place.tcl flow/timing_mode.tcl flow/rxsync.tcl constraints/rxsync.func.sdc \
                  constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/place.odb: $(TOP)/place.key
	$(TOP_ENV) $(call layout,place,place.tcl)
	$(TOP_ENV) FLOW_STAGE=place FLOW_MODE=shift FLOW_MODE_SDC=constraints/rxsync.shift.sdc \
	  $(call layout,place_shift,timing_mode.tcl)

# Top: clock tree, routing and GDS, the lanes' routed layout inside
$(TOP)/cts.key: $(TOP)/place.odb $(LANE_VIEWS) $(LANE_LIBS) flow/cts.tcl flow/rxsync.tcl \
                constraints/rxsync.func.sdc constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/cts.odb: $(TOP)/cts.key
	$(TOP_ENV) $(call layout,cts,cts.tcl)

$(TOP)/global_route.key: $(TOP)/cts.odb flow/global_route.tcl flow/rxsync.tcl constraints/rxsync.func.sdc \
                         $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/global_route.odb: $(TOP)/global_route.key
	$(TOP_ENV) $(call layout,global_route,global_route.tcl)

$(TOP)/route.key: $(TOP)/global_route.odb flow/route.tcl flow/rxsync.tcl \
                  constraints/rxsync.func.sdc constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/route.odb: $(TOP)/route.key
	$(TOP_ENV) $(call layout,route,route.tcl)

# Top: timing ECO on the routed layout, which writes the final layout
$(TOP)/final.key: $(TOP)/route.odb flow/eco.tcl flow/rxsync.tcl \
                  constraints/rxsync.func.sdc constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.key
	$(TOP_ENV) $(call layout,eco,eco.tcl)

$(TOP)/gds.key: $(TOP)/final.odb $(LANE)/final.gds flow/gds.tcl $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/final.gds: $(TOP)/gds.key
	$(TOP_ENV) $(call layout,gds,gds.tcl)

# Pictures of the placed and the routed top, of its cells and lower
# wiring alone, and of its spare clusters
$(TOP)/final.cells.png: $(TOP)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(TOP) FLOW_TECH=$(TECH) FLOW_STAGE=final FLOW_PICTURE=cells \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(TOP)/picture_cells.log 2>&1

$(TOP)/final.spares.png: $(TOP)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(TOP) FLOW_TECH=$(TECH) FLOW_STAGE=final FLOW_PICTURE=spares \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(TOP)/picture_spares.log 2>&1

$(TOP)/%.png: $(TOP)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=rxsync FLOW_WORK=$(TOP) FLOW_TECH=$(TECH) FLOW_STAGE=$* \
	  openroad -threads $(THREADS) -no_init -no_splash -exit -gui flow/picture.tcl > $(TOP)/picture_$*.log 2>&1

# Top block views, for chip integration
TOP_LIBS := $(foreach corner,ss tt ff,$(TOP)/views/rxsync_$(corner).lib)
$(TOP)/abstract.key: $(TOP)/final.odb $(LANE_LIBS) flow/abstract.tcl constraints/rxsync.func.sdc \
                     $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/views/rxsync.lef $(TOP_LIBS) &: $(TOP)/abstract.key
	mkdir -p $(TOP)/views
	$(foreach corner,$(LANE_CORNERS),$(TOP_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
	  $(call layout,abstract_$(corner),abstract.tcl) &&) true

# Top hand-off views, as for the lane
TOP_HANDOFF_VIEWS := $(foreach mode,func shift,$(TOP)/views/rxsync.$(mode).sdc) \
                     $(TOP)/views/rxsync_pg.v $(TOP)/views/rxsync_rc0.spef
$(TOP)/views.key: $(TOP)/final.odb $(LANE_LIBS) flow/views.tcl constraints/rxsync.func.sdc \
                  constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP_HANDOFF_VIEWS) &: $(TOP)/views.key
	$(TOP_ENV) $(call layout,views,views.tcl)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-power: $(TOP)/power.odb
top-scan: $(TOP)/scan.odb
top-global-place: $(TOP)/global_place.odb
top-spares: $(TOP)/spares.odb
top-stitch: $(TOP)/stitch.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-eco: $(TOP)/final.odb
top-route: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png $(TOP)/final.cells.png $(TOP)/final.spares.png
top-views: $(TOP)/views/rxsync.lef $(TOP_LIBS) $(TOP_HANDOFF_VIEWS)
top: top-place top-picture top-route

# Hand-off views of both levels
#
# Each level's views are copied from its final run and checked against
# that run's routed layout before the level counts as handed off: the GDS
# against the routed DEF, the LEF, Liberty, netlists, SDC and SPEF at each
# corner against the routed database, and the netlist against the RTL.
# The LEF and Liberty are also written again from the routed database, in
# a folder of their own, and must come out the same.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := flow/check_views.tcl flow/abstract.tcl tests/handoff/check_gds.py

# Copy and check one level's views: level, work folder, settings
define handoff_views
@mkdir -p $(HANDOFF)
rm -f $(HANDOFF)/$(1).{gds,v,lef,sdc,spef,func.sdc,shift.sdc,spares.txt} $(HANDOFF)/$(1)_{ss,tt,ff}.lib \
      $(HANDOFF)/$(1)_pg.v $(HANDOFF)/$(1)_rc*.spef
cp $(2)/final.gds $(HANDOFF)/$(1).gds
cp $(2)/spares.txt $(HANDOFF)/$(1).spares.txt
cp $(2)/final.v $(HANDOFF)/$(1).v
cp $(2)/views/$(1).lef $(2)/views/$(1)_{ss,tt,ff}.lib $(2)/views/$(1)_pg.v $(2)/views/$(1)_rc*.spef \
   $(2)/views/$(1).func.sdc $(2)/views/$(1).shift.sdc $(HANDOFF)/
@echo "handoff: checking the views of $(1)"
rm -rf $(2)/views_again
@mkdir -p $(2)/views_again
$(foreach corner,SS TT FF,$(3) FLOW_STAGE=final FLOW_CORNER=$(corner) FLOW_VIEWS=$(2)/views_again \
  $(PNR_RUN) -log $(2)/views_again/abstract_$(corner).log flow/abstract.tcl > /dev/null &&) true
$(foreach corner,SS FF,$(3) CHECK_VIEWS=$(HANDOFF) CHECK_CORNER=$(corner) \
  CHECK_REFERENCE=$(2)/views_again/reference_$(corner).figures CHECK_REFERENCE_SPEF=$(2)/final.spef \
  $(PNR_RUN) -log $(2)/views_again/reference_$(corner).log flow/check_views.tcl > /dev/null &&) true
python3 tests/handoff/check_gds.py --level $(1) --gds $(HANDOFF)/$(1).gds --def $(2)/final.def \
  2>&1 | tee $(HANDOFF)/$(1).check.log
$(foreach corner,SS TT FF,$(3) CHECK_VIEWS=$(HANDOFF) CHECK_REWRITTEN=$(2)/views_again CHECK_CORNER=$(corner) \
  CHECK_REFERENCE_FIGURES=$(2)/views_again/reference_$(corner).figures \
  $(PNR_RUN) -log $(2)/views_again/check_$(corner).log flow/check_views.tcl | grep '^check_views' \
  | tee -a $(HANDOFF)/$(1).check.log &&) true
endef

$(HANDOFF)/rxsync_lane.key: $(LANE)/final.gds $(LANE)/final.v $(LANE)/final.def $(LANE)/final.odb $(LANE)/spares.txt \
                            $(LANE)/views/rxsync_lane.lef $(LANE_LIBS) $(LANE_HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(key)
$(HANDOFF)/rxsync_lane.checked: $(HANDOFF)/rxsync_lane.key
	$(call handoff_views,rxsync_lane,$(LANE),$(LANE_ENV))
	touch $@

$(HANDOFF)/rxsync.key: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.def $(TOP)/final.odb $(TOP)/spares.txt \
                       $(TOP)/views/rxsync.lef $(TOP_LIBS) $(LANE_LIBS) $(TOP_HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(key)
$(HANDOFF)/rxsync.checked: $(HANDOFF)/rxsync.key
	$(call handoff_views,rxsync,$(TOP),$(TOP_ENV))
	touch $@

# Equivalence of each handed-off netlist and the RTL
$(HANDOFF)/rxsync_lane.equiv.key: $(LANE)/final.v $(LANE)/synth.v $(LANE_RTL) tools/equiv.tcl tools/tools.mk FORCE
	$(key)
$(HANDOFF)/rxsync_lane.equiv.ok: $(HANDOFF)/rxsync_lane.equiv.key $(HANDOFF)/rxsync_lane.checked
	$(LANE_ENV) THREADS=$(THREADS) FLOW_RTL="$(LANE_RTL)" EQUIV_NETLIST=$(HANDOFF)/rxsync_lane.v \
	  EQUIV_FOLDER=$(LANE)/equiv_final $(EQUIV_SCRIPT)
	touch $@

$(HANDOFF)/rxsync.equiv.key: $(TOP)/final.v $(TOP)/synth.v $(LANE_LIBS) $(TOP_RTL) tools/equiv.tcl tools/tools.mk FORCE
	$(key)
$(HANDOFF)/rxsync.equiv.ok: $(HANDOFF)/rxsync.equiv.key $(HANDOFF)/rxsync.checked
	$(TOP_ENV) THREADS=$(THREADS) FLOW_RTL="$(TOP_RTL)" EQUIV_NETLIST=$(HANDOFF)/rxsync.v \
	  EQUIV_FOLDER=$(TOP)/equiv_final $(EQUIV_SCRIPT)
	touch $@

handoff: $(HANDOFF)/rxsync_lane.checked $(HANDOFF)/rxsync.checked $(HANDOFF)/rxsync_lane.equiv.ok $(HANDOFF)/rxsync.equiv.ok
	@echo "handoff: views of both levels in $(HANDOFF), each checked against its final run"

# Each view check on a wrong file must fail, on that file
#
# Every case is a copy of the lane's checked views, linked, with one file
# replaced: a pin of the LEF moved by one M5 track, the SS Liberty written
# from the database after the clock tree, the functional SDC in place of
# the shift one, the SPEF without one routed net, each netlist in place of
# the other, the lane's GDS in place of the top's, and a netlist with one
# inverter turned into a buffer for the equivalence.
HANDOFF_BAD := $(BUILD)/handoff_bad

# Link the lane's views into a case folder, less the named files: case, files
define bad_views
rm -rf $(HANDOFF_BAD)/$(1)
@mkdir -p $(HANDOFF_BAD)/$(1)
for file in $(HANDOFF)/rxsync_lane{.gds,.v,.lef,.func.sdc,.shift.sdc,_ss.lib,_tt.lib,_ff.lib,_pg.v,_rc0.spef}; do \
  ln -s $$(realpath $$file) $(HANDOFF_BAD)/$(1)/; done
cd $(HANDOFF_BAD)/$(1) && rm -f $(2)
endef

# Run the SS view check on a case, which must fail with the named miss: case, miss
define bad_check
@echo "handoff-bad: checking $(HANDOFF_BAD)/$(1)"
@if $(LANE_ENV) CHECK_VIEWS=$(HANDOFF_BAD)/$(1) CHECK_REWRITTEN=$(LANE)/views_again CHECK_CORNER=SS \
    CHECK_REFERENCE_FIGURES=$(LANE)/views_again/reference_SS.figures \
    $(PNR_RUN) flow/check_views.tcl \
    > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
  echo "handoff-bad: FAIL, the check passed the $(1) case"; exit 1; \
fi
@grep -E '^check_views: (MISS|FAIL)' $(HANDOFF_BAD)/$(1)/check.log
@grep -q '^check_views: MISS  $(2)' $(HANDOFF_BAD)/$(1)/check.log || \
  { echo "handoff-bad: FAIL, no miss '$(2)' in the $(1) case"; exit 1; }
@echo "handoff-bad: PASS, the $(1) case failed"
endef

.PHONY: handoff-bad handoff-bad-lef handoff-bad-liberty handoff-bad-sdc handoff-bad-spef \
        handoff-bad-netlist handoff-bad-gds handoff-bad-equiv

handoff-bad-lef: $(HANDOFF)/rxsync_lane.checked tests/handoff/move_pin.awk
	$(call bad_views,lef,rxsync_lane.lef)
	awk -v pin='rx_data[5]' -v step=0.096 -f tests/handoff/move_pin.awk $(HANDOFF)/rxsync_lane.lef \
	  > $(HANDOFF_BAD)/lef/rxsync_lane.lef
	$(call bad_check,lef,LEF pins: .*rx_data\[5\] differs)

handoff-bad-liberty: $(HANDOFF)/rxsync_lane.checked $(LANE)/cts.odb
	$(call bad_views,liberty,rxsync_lane_ss.lib rxsync_lane.lef)
	$(LANE_ENV) FLOW_STAGE=cts FLOW_CORNER=SS FLOW_VIEWS=$(HANDOFF_BAD)/liberty \
	  $(PNR_RUN) -log $(HANDOFF_BAD)/liberty/abstract.log flow/abstract.tcl > /dev/null
	$(call bad_check,liberty,Liberty source)

handoff-bad-sdc: $(HANDOFF)/rxsync_lane.checked
	$(call bad_views,sdc,rxsync_lane.shift.sdc)
	cp $(HANDOFF)/rxsync_lane.func.sdc $(HANDOFF_BAD)/sdc/rxsync_lane.shift.sdc
	$(call bad_check,sdc,SDC and SPEF: shift setup)

handoff-bad-spef: $(HANDOFF)/rxsync_lane.checked
	$(call bad_views,spef,rxsync_lane_rc0.spef)
	awk '/^\*D_NET / { skip = !done; done = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(HANDOFF)/rxsync_lane_rc0.spef > $(HANDOFF_BAD)/spef/rxsync_lane_rc0.spef
	$(call bad_check,spef,SPEF annotation: .* 1 of them on routed nets)

handoff-bad-netlist: $(HANDOFF)/rxsync_lane.checked
	$(call bad_views,netlist,rxsync_lane.v rxsync_lane_pg.v)
	cp $(HANDOFF)/rxsync_lane_pg.v $(HANDOFF_BAD)/netlist/rxsync_lane.v
	cp $(HANDOFF)/rxsync_lane.v $(HANDOFF_BAD)/netlist/rxsync_lane_pg.v
	$(call bad_check,netlist,netlist: rxsync_lane.v without taps and fill)
	@grep -q '^check_views: MISS  netlist: rxsync_lane_pg.v' $(HANDOFF_BAD)/netlist/check.log || \
	  { echo "handoff-bad: FAIL, no miss for the netlist with taps and fill"; exit 1; }

handoff-bad-gds: $(HANDOFF)/rxsync.checked tests/handoff/check_gds.py
	@mkdir -p $(HANDOFF_BAD)/gds
	@echo "handoff-bad: checking the lane's GDS as the top's"
	@if python3 tests/handoff/check_gds.py --level rxsync --gds $(HANDOFF)/rxsync_lane.gds --def $(TOP)/final.def \
	    > $(HANDOFF_BAD)/gds/check.log 2>&1; then \
	  echo "handoff-bad: FAIL, the check passed the lane's GDS"; exit 1; \
	fi
	@grep -E '^check_gds: (MISS|FAIL)' $(HANDOFF_BAD)/gds/check.log
	@grep -q '^check_gds: MISS  top cell' $(HANDOFF_BAD)/gds/check.log || \
	  { echo "handoff-bad: FAIL, no miss for the top cell"; exit 1; }
	@echo "handoff-bad: PASS, the gds case failed"

handoff-bad-equiv: $(HANDOFF)/rxsync_lane.checked
	rm -rf $(HANDOFF_BAD)/equiv
	@mkdir -p $(HANDOFF_BAD)/equiv
	awk '!done && /^ INVx1_ASAP7_75t_L / { sub(/INVx1_ASAP7_75t_L/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }' \
	  $(HANDOFF)/rxsync_lane.v > $(HANDOFF_BAD)/equiv/rxsync_lane.v
	@echo "handoff-bad: proving $(HANDOFF_BAD)/equiv/rxsync_lane.v against the RTL"
	@if $(LANE_ENV) THREADS=$(THREADS) FLOW_RTL="$(LANE_RTL)" EQUIV_NETLIST=$(HANDOFF_BAD)/equiv/rxsync_lane.v \
	    EQUIV_FOLDER=$(HANDOFF_BAD)/equiv/job $(EQUIV_SCRIPT) > $(HANDOFF_BAD)/equiv/equiv.log 2>&1; then \
	  echo "handoff-bad: FAIL, the changed netlist was proved equal"; exit 1; \
	fi
	@grep -q '^equivalence: FAIL, rxsync_lane differs from the RTL' $(HANDOFF_BAD)/equiv/equiv.log || \
	  { echo "handoff-bad: FAIL, the proof did not find the difference"; exit 1; }
	@echo "handoff-bad: PASS, the equiv case failed"

handoff-bad: handoff-bad-lef handoff-bad-liberty handoff-bad-sdc handoff-bad-spef handoff-bad-netlist \
             handoff-bad-gds handoff-bad-equiv
	@echo "handoff-bad: every view check failed on its wrong file"

# The flow's part of continuous integration: the lane through placement,
# proved equal to its RTL
ci-flow: lane-place lane-equiv

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# Project checks and continuous integration

include checks.mk
include eco.mk
include power.mk
include ci.mk
