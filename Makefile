# ----------------------------------------------------------------------------
# Makefile    Implementation flow of the demux block
# ----------------------------------------------------------------------------

DESIGN       ?= demux
THREADS      ?= 4
QUEUES       ?= 24
DESIGN_JSON  ?= design.json
SDC_FUNC     ?= constraints/func.sdc
BUILD_DIR    ?= build/$(DESIGN)
TECH_DIR     ?= build/tech

export DESIGN THREADS QUEUES DESIGN_JSON SDC_FUNC BUILD_DIR TECH_DIR
export REPORT_DIR = $(BUILD_DIR)/reports
export LOG_DIR    = $(BUILD_DIR)/logs
STAMP_DIR         = $(BUILD_DIR)/stamps

# The mode files source the shared constraints beside them.
SDC_FILES = $(sort $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc))

export RTL_FILES    := $(shell tclsh flow/sources.tcl $(DESIGN_JSON) files)
export RTL_INCLUDES := $(shell tclsh flow/sources.tcl $(DESIGN_JSON) inc)

include flow/config.mk

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    = yosys -q -l
STAMP    = tclsh flow/stamp.tcl
TIMED    = /usr/bin/time -f "%C: %e s, %M KB" -a -o $(LOG_DIR)/times.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all tech synth floorplan pdn place ci-place check-floorplan path-classes picture clean FORCE

all: place

tech:      $(TECH_LEF) $(DB_TECH_LEF)
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/4_place.odb

$(BUILD_DIR) $(REPORT_DIR) $(LOG_DIR) $(STAMP_DIR) $(LIB_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

$(TECH_DIR)/tech.stamp: FORCE
	$(STAMP) $@ flow/tech.tcl $(KIT_TECH_LEF)

$(TECH_LEF): $(TECH_DIR)/tech.stamp
	tclsh flow/tech.tcl $(KIT_TECH_LEF) $@

# OpenROAD reads a copy of the trim without the Pad layer, which the block
# never uses. With Pad right above M7, track assignment in the detailed router
# takes the default via up to Pad for every M7 wire, finds none and crashes
# (signal 11). The delivered trim is still the one streamed to GDS and named
# in the sign-off configuration.
$(DB_TECH_LEF): $(TECH_LEF)
	tclsh flow/tech.tcl $< $@ Pad

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz | $(LIB_DIR)
	gunzip -c $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reruns when the sums of its scripts, sources, constraints or
# previous checkpoint change, not when only their dates do.

$(STAMP_DIR)/synth.stamp: FORCE | $(STAMP_DIR)
	$(STAMP) $@ -set QUEUES=$(QUEUES) -set "RTL_INCLUDES=$(RTL_INCLUDES)" \
	    flow/synth.tcl flow/config.mk $(DESIGN_JSON) $(RTL_FILES)

# ABC stalls when TMPDIR points anywhere but /tmp.
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.stamp $(SYNTH_LIBS) | $(REPORT_DIR) $(LOG_DIR)
	$(TIMED) env TMPDIR=/tmp $(YOSYS) $(LOG_DIR)/1_synth.log -c flow/synth.tcl

$(STAMP_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v $(DB_TECH_LEF) FORCE
	$(STAMP) $@ -set "SCAN_SKIP=$(SCAN_SKIP)" -set "CORE_SIZE=$(CORE_SIZE)" flow/floorplan.tcl flow/open.tcl flow/config.mk \
	    $(BUILD_DIR)/1_synth.v $(DB_TECH_LEF)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.stamp $(REPAIR_LIBS)
	$(TIMED) $(OPENROAD) flow/floorplan.tcl -log $(LOG_DIR)/2_floorplan.log

$(STAMP_DIR)/pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(STAMP) $@ flow/pdn.tcl flow/open.tcl $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.stamp
	$(TIMED) $(OPENROAD) flow/pdn.tcl -log $(LOG_DIR)/3_pdn.log

$(STAMP_DIR)/global_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(STAMP) $@ -set "SCAN_SKIP=$(SCAN_SKIP)" -set "GPL_ARGS=$(GPL_ARGS)" \
	    -set PLACE_DENSITY=$(PLACE_DENSITY) flow/global_place.tcl flow/open.tcl flow/timing.tcl \
	    flow/config.mk $(SDC_FILES) $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_gpl.odb: $(STAMP_DIR)/global_place.stamp
	$(TIMED) $(OPENROAD) flow/global_place.tcl -log $(LOG_DIR)/3_gpl.log

# Placement repair scales the signal wire model (flow/place.tcl).
export PLACE_WIRE_SCALE ?= 1.35

$(STAMP_DIR)/place.stamp: $(BUILD_DIR)/3_gpl.odb FORCE
	$(STAMP) $@ -set REPAIR_TNS=$(REPAIR_TNS) -set PLACE_WIRE_SCALE=$(PLACE_WIRE_SCALE) flow/place.tcl flow/image.py flow/open.tcl \
	    flow/timing.tcl flow/config.mk $(SDC_FILES) $(BUILD_DIR)/3_gpl.odb

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.stamp
	$(TIMED) $(OPENROAD) flow/place.tcl -log $(LOG_DIR)/4_place.log
	$(TIMED) klayout -zz -rd box_file=$(BUILD_DIR)/4_place.boxes -rd png_file=$(REPORT_DIR)/4_place.png \
	    -r flow/image.py > $(LOG_DIR)/4_place_image.log 2>&1

# Clock tree, routing, stream-out, views and sign-off
include flow/backend.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI stops after global placement and fails on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an open supply.
ci-place: $(BUILD_DIR)/3_gpl.odb
	$(TIMED) $(OPENROAD) flow/ci_place.tcl -log $(LOG_DIR)/ci_place.log

PLACED_DB ?= $(BUILD_DIR)/4_place.odb

check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl \
	    -log $(LOG_DIR)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Worst setup path of each planned class on the placed database
path-classes: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/path_classes.tcl -log $(LOG_DIR)/path_classes.log

# The small placement picture that the README shows
picture: $(BUILD_DIR)/4_place.odb
	klayout -zz -rd box_file=$(BUILD_DIR)/4_place.boxes -rd png_file=runs/layout.png \
	    -rd width=800 -rd height=500 -r flow/image.py

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
