# Metal-only ECO on the routed top
#
# A change after masks rewires spares on a copy of the routed top and
# writes the changed top into a folder of its own, so the base's databases
# stay as make builds them. ECO_CHANGE names the change file and has no
# default. SPARES_USED (checks.mk) lists the spares that the change takes.
# Nothing here is part of make signoff on a base.

ECO_CHANGE ?=
METAL_ECO ?= $(BUILD)/rxsync_metal_eco

ifneq ($(filter metal-eco%,$(MAKECMDGOALS)),)
ifeq ($(ECO_CHANGE),)
$(error metal-eco: set ECO_CHANGE to the change file, as in make metal-eco ECO_CHANGE=eco/FILE)
endif
endif

METAL_ECO_ENV = FLOW_LEVEL=rxsync FLOW_WORK=$(METAL_ECO) FLOW_TECH=$(TECH) FLOW_SEED=$(FLOW_SEED) \
                FLOW_SDC=constraints/rxsync.func.sdc FLOW_SDC_SHIFT=constraints/rxsync.shift.sdc

.PHONY: metal-eco metal-eco-check-spares metal-eco-check-spares-bad

# Records of the top's stages, written beside their databases
$(TOP)/power_sources.txt: $(TOP)/power.odb
$(TOP)/stitch.log: $(TOP)/stitch.odb
$(TOP)/place.v $(TOP)/place.def $(TOP)/place.figures: $(TOP)/place.odb
$(TOP)/cts.figures: $(TOP)/cts.odb

# Start database: a copy of the routed top, with the records of its earlier
# stages that the checks read
METAL_ECO_BASE_FILES := place.v place.def place.figures cts.figures stitch.log power_sources.txt spares.txt
$(METAL_ECO)/start.key: $(TOP)/final.odb $(TOP)/final.spef $(addprefix $(TOP)/,$(METAL_ECO_BASE_FILES)) FORCE
	$(key)
$(METAL_ECO)/start.odb $(METAL_ECO)/start.spef $(addprefix $(METAL_ECO)/,$(METAL_ECO_BASE_FILES)) &: $(METAL_ECO)/start.key
	cp $(TOP)/final.odb $(METAL_ECO)/start.odb
	cp $(TOP)/final.spef $(METAL_ECO)/start.spef
	cp $(addprefix $(TOP)/,$(METAL_ECO_BASE_FILES)) $(METAL_ECO)/
	@echo "metal-eco: start database $(METAL_ECO)/start.odb from $(TOP)/final.odb"

# The stage: spares rewired, touched nets routed again, the kit's extraction
$(METAL_ECO)/final.key: $(METAL_ECO)/start.odb $(METAL_ECO)/start.spef $(ECO_CHANGE) $(SPARES_USED) flow/metal_eco.tcl \
                        flow/rxsync.tcl constraints/rxsync.func.sdc constraints/rxsync.shift.sdc \
                        $(LAYOUT_COMMON) tools/tools.mk FORCE
	$(key)
$(METAL_ECO)/final.odb $(METAL_ECO)/final.def $(METAL_ECO)/final.v $(METAL_ECO)/final.spef $(METAL_ECO)/eco.rpt &: \
    $(METAL_ECO)/final.key
	$(METAL_ECO_ENV) ECO_CHANGE=$(ECO_CHANGE) ECO_SPARES=$(SPARES_USED) \
	  $(PNR_RUN) -log $(METAL_ECO)/eco.log flow/metal_eco.tcl

metal-eco: $(METAL_ECO)/final.odb
	cat $(METAL_ECO)/eco.rpt

# The spare check on the changed top, with the list of used spares
METAL_ECO_CHECKS = $(METAL_ECO)/checks

metal-eco-check-spares: $(METAL_ECO)/final.odb $(METAL_ECO)/spares.txt $(SPARES_USED) flow/check_spares.tcl \
                        flow/rxsync.tcl flow/cells/spare.txt
	@mkdir -p $(METAL_ECO_CHECKS)
	FLOW_LEVEL=rxsync CHECK_LAYOUT=$(METAL_ECO)/final.odb CHECK_RECORD=$(METAL_ECO)/spares.txt CHECK_USED=$(SPARES_USED) \
	  $(SPARES_ENV) 2>&1 | tee $(METAL_ECO_CHECKS)/spares.log

# The same layout against its list with the first spare left out must fail,
# with a miss that names that spare
METAL_ECO_SPARES_BAD = $(METAL_ECO_CHECKS)/spares_bad

metal-eco-check-spares-bad: $(METAL_ECO)/final.odb $(METAL_ECO)/spares.txt $(SPARES_USED) tests/faults/drop_used_spare.awk \
                            flow/check_spares.tcl
	@mkdir -p $(METAL_ECO_SPARES_BAD)
	awk -v dropped=$(METAL_ECO_SPARES_BAD)/dropped.txt -f tests/faults/drop_used_spare.awk $(SPARES_USED) \
	  > $(METAL_ECO_SPARES_BAD)/used.txt
	@echo "metal-eco-check-spares-bad: checking $(METAL_ECO)/final.odb against $(METAL_ECO_SPARES_BAD)/used.txt"
	@if FLOW_LEVEL=rxsync CHECK_LAYOUT=$(METAL_ECO)/final.odb CHECK_RECORD=$(METAL_ECO)/spares.txt \
	    CHECK_USED=$(METAL_ECO_SPARES_BAD)/used.txt $(SPARES_ENV) > $(METAL_ECO_SPARES_BAD)/check.log 2>&1; then \
	  echo "metal-eco-check-spares-bad: FAIL, the check passed a used spare left off the list"; exit 1; \
	fi
	@grep -E 'MISS|FAIL|Error' $(METAL_ECO_SPARES_BAD)/check.log
	@read cluster cell < $(METAL_ECO_SPARES_BAD)/dropped.txt; \
	  grep -q "MISS  cluster $$cluster: .*spare_$${cluster}_$$cell is wired as logic .* but not on the used list" \
	    $(METAL_ECO_SPARES_BAD)/check.log || \
	  { echo "metal-eco-check-spares-bad: FAIL, no miss for spare_$${cluster}_$$cell"; exit 1; }
	@echo "metal-eco-check-spares-bad: PASS, the check named the spare left off the list"
