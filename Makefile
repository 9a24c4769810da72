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
LAYOUT_COMMON := flow/common.tcl $(wildcard flow/*.layer_rc.tcl) $(CELL_LISTS) $(TECH)/kit.tcl $(TECH)/rc.tcl $(TECH)/tracks.tcl

.PHONY: all lane lane-tech lane-synth lane-floorplan lane-power lane-scan lane-global-place \
        lane-stitch lane-place lane-picture lane-cts lane-global-route lane-route lane-views lane-abstract \
        lane-equiv top top-synth top-floorplan top-power \
        top-scan top-global-place top-stitch top-place top-picture top-cts top-global-route top-route top-views \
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

$(LANE)/stitch.key: $(LANE)/global_place.odb flow/scan_stitch.tcl flow/rxsync_lane.tcl \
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

$(LANE)/final.key: $(LANE)/global_route.odb flow/route.tcl flow/rxsync_lane.tcl \
                   constraints/rxsync_lane.func.sdc constraints/rxsync_lane.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef &: $(LANE)/final.key
	$(LANE_ENV) $(call layout,route,route.tcl)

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

# Pictures of the placed and the routed lane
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

lane-tech: $(TECH)/kit.tcl
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-power: $(LANE)/power.odb
lane-scan: $(LANE)/scan.odb
lane-global-place: $(LANE)/global_place.odb
lane-stitch: $(LANE)/stitch.odb
lane-place: $(LANE)/place.odb
lane-picture: $(LANE)/place.png
lane-cts: $(LANE)/cts.odb
lane-global-route: $(LANE)/global_route.odb
lane-route: $(LANE)/final.odb $(LANE)/final.gds $(LANE)/final.png
lane-views: $(LANE)/views/rxsync_lane.lef $(LANE_LIBS)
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

$(TOP)/global_place.key: $(TOP)/scan.odb flow/global_place.tcl flow/rxsync.tcl \
                         constraints/rxsync.func.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/global_place.odb: $(TOP)/global_place.key
	$(TOP_ENV) $(call layout,global_place,global_place.tcl)

$(TOP)/stitch.key: $(TOP)/global_place.odb flow/scan_stitch.tcl flow/rxsync.tcl \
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

$(TOP)/final.key: $(TOP)/global_route.odb flow/route.tcl flow/rxsync.tcl \
                  constraints/rxsync.func.sdc constraints/rxsync.shift.sdc $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.key
	$(TOP_ENV) $(call layout,route,route.tcl)

$(TOP)/gds.key: $(TOP)/final.odb $(LANE)/final.gds flow/gds.tcl $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(TOP)/final.gds: $(TOP)/gds.key
	$(TOP_ENV) $(call layout,gds,gds.tcl)

# Pictures of the placed and the routed top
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

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-power: $(TOP)/power.odb
top-scan: $(TOP)/scan.odb
top-global-place: $(TOP)/global_place.odb
top-stitch: $(TOP)/stitch.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png
top-views: $(TOP)/views/rxsync.lef $(TOP_LIBS)
top: top-place top-picture top-route

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff
handoff: lane-route lane-views top-route top-views
	mkdir -p $(HANDOFF)
	for level in rxsync_lane rxsync; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level.spef; \
	  cp $(BUILD)/$$level/final.sdc $(HANDOFF)/$$level.sdc; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level.lef; \
	  for corner in ss tt ff; do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/; done; \
	done
	@echo "handoff: views of both levels in $(HANDOFF)"

# The flow's part of continuous integration: the lane through placement,
# proved equal to its RTL
ci-flow: lane-place lane-equiv
ci: ci-flow

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# Project checks and continuous integration
include checks.mk
include ci.mk
