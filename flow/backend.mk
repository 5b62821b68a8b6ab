# ----------------------------------------------------------------------------
# backend.mk    Clock tree, routing, fill and stream-out stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Fast-corner views for hold repair, read from the kit's gzipped files.
ff_libs = $(foreach group,AO_$(1)_FF_nldm_211120 INVBUF_$(1)_FF_nldm_220122 \
              OA_$(1)_FF_nldm_211120 SIMPLE_$(1)_FF_nldm_211120, \
              $(LIB_SOURCE)/asap7sc7p5t_$(group).lib.gz)

export FAST_LIBS            = $(LIB_SOURCE)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                              $(call ff_libs,RVT) $(call ff_libs,LVT) $(call ff_libs,SLVT)

export SETUP_MARGIN_PS     ?= 10
export HOLD_MARGIN_PS      ?= 10

# Setup repair after the tree is off. It was left off while the placed
# design missed timing by far: on the 6,552 failing endpoints of the first
# tree, repair of all of them ran for over 30 minutes without ending, and
# repair of the worst endpoint alone for 14 minutes, or for 11 with 100
# passes, the last of them spent undoing its passes. SETUP_REPAIR_PASSES
# above 0 turns it on, over SETUP_REPAIR_TNS percent of the failing
# endpoints.
export SETUP_REPAIR_TNS    ?= 0
export SETUP_REPAIR_PASSES ?= 0

# The tree stage now ends within 20 ps of timing on placement parasitics,
# and the global routes lose 130 to 200 ps against it, on nets that route
# longer than placement estimated and keep weak drivers (an OR2x2 into
# 66 fF at 377 ps of slew, run 38). Setup is repaired on the global routes
# over every failing endpoint.
export GROUTE_SETUP_REPAIR_TNS    ?= 100
export GROUTE_SETUP_REPAIR_PASSES ?= 10000

# Hold repair stops once its buffers reach this share of the instances. The
# first tree left 10,214 endpoints short of hold at FF by up to 172 ps, from
# 190 to 250 ps of skew between gated branches. Buffering every one of them
# would add tens of thousands of cells for what the tree should balance, so
# the worst are repaired here and the rest waits for a balanced tree. The
# cap is 3% since the scan chains keep the flops of a clock net together,
# because the bank macros' inputs alone need about 2,100 buffers at FF.
export HOLD_BUFFER_PERCENT ?= 3

# Overflow above the limit, in percent of the resource, stops the global
# route stage, because a detailed route of a congested field runs for hours
# and ends with shorts. OVERFLOW_CONTINUE = 1 carries the overflow into
# detailed routing instead, for a diagnostic pass whose routing and DRC
# figures are then judged by sign-off. On the whole pass of commit d905b87
# the router's 20 extra iterations took 88 minutes to reach 0.64%, the first
# five about 1.5 minutes each and the last ones up to 8, so it gets eight.
export OVERFLOW_LIMIT      ?= 0.1
export OVERFLOW_CONTINUE   ?= 0
export GROUTE_ITERATIONS   ?= 8

# Global routing's capacity cut by layer. The router's markers lie mostly on
# M2 and M3 in the middle channel, where the kit's cut of 0.25 let global
# routing fill 44% of M2 and 49% of M3, so the pin layers are cut further
# and M5 to M7 take what they shed. On run 30's tree this took the router's
# first iteration from 145,899 markers to 101,808, for 30 ps of setup on the
# global routes (run 31).
export GROUTE_LAYER_CUTS   ?= M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# The detailed router's iterations are bounded while global routing leaves
# overflow, so that a whole pass ends within a working day. Markers left
# after them are the routing and DRC figures of that pass.
export ROUTE_THREADS       ?= $(THREADS)
export ROUTE_ITERATIONS    ?= 10

# The ECO stage repairs hold on the routed parasitics with a small buffer
# cap of its own, and its router continues on the markers left by the
# routing stage.
export ECO_HOLD_BUFFER_PERCENT ?= 1
export ECO_ROUTE_ITERATIONS    ?= 10

# The final stage takes the routing stage's database. On run 40 the ECO
# router stopped twice on pins left without an access point (DRT-1231), in
# its first and its third iteration, so the ECO stage runs between them
# only with ECO_STAGE = 1.
export ECO_STAGE    ?= 0
export FINAL_SOURCE  = $(if $(filter 0,$(ECO_STAGE)),5_3_route,5_4_eco)

# The ECO router held 45.7 GB at eight threads on run 15's database, so it
# runs at six to leave room for other work on a 47 GB machine.
export ECO_THREADS             ?= $(if $(filter 1 2 3 4 5,$(ROUTE_THREADS)),$(ROUTE_THREADS),6)
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules
export KIT_GDS              = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Signals and clock nets are routed up to M7. The flow reads the trim without
# Pad (see the Makefile), because with Pad above M7 the detailed router
# crashed on M7 wires. On run 12's tree database, read back through DEF
# into that technology, global routing left 11,390 overflow (0.11%) with M7
# open, against 20,832 (0.23%) on M2-M6, with M4 and M6 now holding most of
# it. The router took about 17 minutes either way. With the clock held to
# M4-M6 the overflow was 11,614.
#
# The tree's trunk nets in the middle channel detoured to up to four times
# their span on M4 to M7, and each level took 60 to 80 ps on the global
# routes against 10 to 30 ps on the tree stage's estimate (run 37). On M5 to
# M7 with the router's resistance-aware layer assignment, the allocator's
# arrivals spread by 63 ps instead of 142 before repair.
export SIGNAL_LAYERS       ?= M2-M7
export CLOCK_LAYERS        ?= M5-M7

# The kit's SRAM abstracts have no layout.
GDS_ALLOW_EMPTY = fakeram_.* fakeregfile_.*

PYTHON_EXE     ?= python3
OPENROAD_ROUTE  = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
OPENROAD_ECO    = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

VIEW_DIR = $(BUILD_DIR)/views
export VIEW_DIR

.PHONY: cts groute route eco final gds check-gds check-gds-cases views signoff own-checks

cts:    $(BUILD_DIR)/5_1_cts.odb
groute: $(BUILD_DIR)/5_2_groute.odb
route:  $(BUILD_DIR)/5_3_route.odb
eco:    $(BUILD_DIR)/5_4_eco.odb
final:  $(BUILD_DIR)/6_final.odb
gds:    $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAMP_DIR)/cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(STAMP) $@ -set SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) -set HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	    -set SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS) -set SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) \
	    -set HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
	    flow/cts.tcl flow/stage.tcl flow/timing.tcl flow/config.mk $(SDC_FILES) $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/5_1_cts.odb: $(STAMP_DIR)/cts.stamp $(REPAIR_LIBS) | $(REPORT_DIR) $(LOG_DIR)
	$(TIMED) $(OPENROAD) flow/cts.tcl -log $(LOG_DIR)/5_1_cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAMP_DIR)/groute.stamp: $(BUILD_DIR)/5_1_cts.odb FORCE
	$(STAMP) $@ -set SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) -set HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	    -set GROUTE_SETUP_REPAIR_TNS=$(GROUTE_SETUP_REPAIR_TNS) \
	    -set GROUTE_SETUP_REPAIR_PASSES=$(GROUTE_SETUP_REPAIR_PASSES) \
	    -set HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
	    -set OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) -set GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) \
	    -set OVERFLOW_CONTINUE=$(OVERFLOW_CONTINUE) -set "GROUTE_LAYER_CUTS=$(GROUTE_LAYER_CUTS)" \
	    -set SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	    -set CLOCK_LAYERS=$(CLOCK_LAYERS) flow/global_route.tcl flow/stage.tcl flow/timing.tcl \
	    flow/congestion.py flow/wire_usage.py flow/floorplan_regions.py flow/config.mk $(SDC_FILES) $(BUILD_DIR)/5_1_cts.odb

# The congestion picture is drawn also when overflow stops the stage.
CONGESTION_PICTURE = klayout -zz -rd box_file=$(BUILD_DIR)/4_place.boxes \
    -rd congestion_file=$(REPORT_DIR)/5_2_groute_congestion.rpt \
    -rd png_file=$(REPORT_DIR)/5_2_groute_congestion.png -r flow/congestion.py \
    > $(REPORT_DIR)/5_2_groute_congestion.txt 2>&1

$(BUILD_DIR)/5_2_groute.odb: $(STAMP_DIR)/groute.stamp
	$(TIMED) $(OPENROAD) flow/global_route.tcl -log $(LOG_DIR)/5_2_groute.log \
	    || { $(CONGESTION_PICTURE); exit 1; }
	$(CONGESTION_PICTURE)
	$(PYTHON_EXE) flow/wire_usage.py $(BUILD_DIR)/5_2_groute.segments $(BUILD_DIR)/5_2_groute.tracks \
	    $(BUILD_DIR)/4_place.boxes $(REPORT_DIR)/5_2_groute_usage.txt

# The thread count is part of the stamp, because the router's result depends
# on it.
$(STAMP_DIR)/route.stamp: $(BUILD_DIR)/5_2_groute.odb FORCE
	$(STAMP) $@ -set ROUTE_THREADS=$(ROUTE_THREADS) -set ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    -set SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	    -set CLOCK_LAYERS=$(CLOCK_LAYERS) flow/detail_route.tcl flow/stage.tcl flow/timing.tcl \
	    flow/config.mk $(SDC_FILES) $(BUILD_DIR)/5_2_groute.odb

$(BUILD_DIR)/5_3_route.odb: $(STAMP_DIR)/route.stamp
	$(TIMED) $(OPENROAD_ROUTE) flow/detail_route.tcl -log $(LOG_DIR)/5_3_route.log

$(BUILD_DIR)/5_3_route.spef: $(BUILD_DIR)/5_3_route.odb

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(STAMP_DIR)/eco.stamp: $(BUILD_DIR)/5_3_route.odb FORCE
	$(STAMP) $@ -set ECO_THREADS=$(ECO_THREADS) \
	    -set SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) -set HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	    -set SETUP_REPAIR_TNS=$(SETUP_REPAIR_TNS) -set SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) \
	    -set ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) -set "GROUTE_LAYER_CUTS=$(GROUTE_LAYER_CUTS)" \
	    -set SIGNAL_LAYERS=$(SIGNAL_LAYERS) -set CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    flow/eco.tcl flow/stage.tcl flow/timing.tcl flow/config.mk $(SDC_FILES) $(BUILD_DIR)/5_3_route.odb \
	    $(BUILD_DIR)/5_3_route.spef

$(BUILD_DIR)/5_4_eco_repaired.odb: $(STAMP_DIR)/eco.stamp
	$(TIMED) $(OPENROAD_ECO) flow/eco.tcl -log $(LOG_DIR)/5_4_eco.log

$(STAMP_DIR)/eco_route.stamp: $(BUILD_DIR)/5_4_eco_repaired.odb FORCE
	$(STAMP) $@ -set ECO_THREADS=$(ECO_THREADS) -set ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	    -set SIGNAL_LAYERS=$(SIGNAL_LAYERS) -set CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    flow/eco_route.tcl flow/stage.tcl flow/timing.tcl flow/config.mk $(SDC_FILES) \
	    $(BUILD_DIR)/5_4_eco_repaired.odb

$(BUILD_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco_route.stamp
	$(TIMED) $(OPENROAD_ECO) flow/eco_route.tcl -log $(LOG_DIR)/5_4_eco_route.log

# ----------------------------------------------------------------------------
# Final database and stream-out
# ----------------------------------------------------------------------------

$(STAMP_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_SOURCE).odb FORCE
	$(STAMP) $@ -set FINAL_SOURCE=$(FINAL_SOURCE) flow/final.tcl flow/config.mk $(BUILD_DIR)/$(FINAL_SOURCE).odb

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.stamp
	$(TIMED) $(OPENROAD) flow/final.tcl -log $(LOG_DIR)/6_final.log

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

$(STAMP_DIR)/gds.stamp: $(BUILD_DIR)/6_final.def $(TECH_LEF) FORCE
	$(STAMP) $@ -set "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)" flow/gds.py $(KLAYOUT_TECH) \
	    $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(KIT_GDS) $(BUILD_DIR)/6_final.def

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.stamp
	$(TIMED) klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ \
	    -rd png_file=$(REPORT_DIR)/6_final.png -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	    -rd cell_gds_files="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    -r flow/gds.py > $(LOG_DIR)/6_gds.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The stack ends at M7, so the stream may hold nothing on M8, M9, V7, V8 or V9.
check-gds: $(BUILD_DIR)/6_final.gds check-gds-cases
	$(PYTHON_EXE) scripts/check_gds_layers.py $(KLAYOUT_TECH) $< | tee $(REPORT_DIR)/6_gds_layers.txt

# The check passes a clean stream and fails one with a single M8 wire, by its
# own verdict line rather than by a crash.
GDS_CASES = $(BUILD_DIR)/tests

check-gds-cases:
	$(PYTHON_EXE) tests/cases/make_layer_cases.py $(KLAYOUT_TECH) $(GDS_CASES)
	$(PYTHON_EXE) scripts/check_gds_layers.py $(KLAYOUT_TECH) $(GDS_CASES)/clean.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(KLAYOUT_TECH) $(GDS_CASES)/m8_wire.gds \
	    > $(GDS_CASES)/m8_wire.txt || true
	cat $(GDS_CASES)/m8_wire.txt
	grep -Eq '^M8 +[0-9]+ +1$$' $(GDS_CASES)/m8_wire.txt
	grep -q '^check_gds_layers: FAIL ' $(GDS_CASES)/m8_wire.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS = slow fast
VIEW_MODES   = func shift

views: $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

$(VIEW_DIR):
	mkdir -p $@

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v | $(VIEW_DIR)
	cp $< $@

$(STAMP_DIR)/abstract.stamp: $(BUILD_DIR)/6_final.odb FORCE
	$(STAMP) $@ flow/abstract.tcl $(BUILD_DIR)/6_final.odb

$(VIEW_DIR)/$(DESIGN).lef: $(STAMP_DIR)/abstract.stamp | $(VIEW_DIR) $(LOG_DIR)
	$(TIMED) $(OPENROAD) flow/abstract.tcl -log $(LOG_DIR)/7_abstract.log

# One session a corner: Liberty view and SPEF. The stamps are kept, so that
# make does not delete them as intermediate files and write both corners again
# on every call.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(STAMP_DIR)/views_$(corner).stamp)

$(STAMP_DIR)/views_%.stamp: $(BUILD_DIR)/6_final.odb FORCE
	$(STAMP) $@ flow/views.tcl flow/timing.tcl flow/config.mk $(SDC_FILES) $(BUILD_DIR)/6_final.odb

$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(STAMP_DIR)/views_%.stamp | $(VIEW_DIR) $(LOG_DIR)
	$(TIMED) env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl -log $(LOG_DIR)/7_views_$*.log

# One session a mode, on the slow corner's parasitics
$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/$(DESIGN)_slow.spef $(dir $(SDC_FUNC))%.sdc flow/view_sdc.tcl $(SDC_FILES)
	$(TIMED) env VIEW_MODE=$* SDC_FUNC=$(dir $(SDC_FUNC))$*.sdc $(OPENROAD) flow/view_sdc.tcl \
	    -log $(LOG_DIR)/7_sdc_$*.log

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

VIEW_CASES   = $(BUILD_DIR)/tests
VIEW_TOP     = tests/views/$(DESIGN)_top.v
SWAPPED_PINS = 'in0_tdata[0]' 'in3_tdata[0]'

.PHONY: check-abstract check-abstract-cases check-views

check-abstract: $(VIEW_DIR)/$(DESIGN).lef $(TECH_LEF) check-abstract-cases | $(REPORT_DIR)
	ABSTRACT_LEF=$< $(OPENROAD) scripts/check_abstract.tcl | tee $(REPORT_DIR)/7_abstract_check.txt

# The case takes the built abstract with the northmost pins of lanes 0 and 3
# swapped, so that a pin of lane 0 lies among those of lane 3. The check must
# fail it by its own verdict line.
check-abstract-cases: $(VIEW_DIR)/$(DESIGN).lef $(TECH_LEF)
	$(PYTHON_EXE) tests/cases/make_pin_cases.py $< $(VIEW_CASES)/pins_swapped.lef $(SWAPPED_PINS)
	ABSTRACT_LEF=$(VIEW_CASES)/pins_swapped.lef $(OPENROAD) scripts/check_abstract.tcl \
	    > $(VIEW_CASES)/pins_swapped.txt || true
	cat $(VIEW_CASES)/pins_swapped.txt
	grep -q '^FAIL pins .*in1_ above in0_' $(VIEW_CASES)/pins_swapped.txt
	grep -q '^check_abstract: FAIL, ' $(VIEW_CASES)/pins_swapped.txt

# The abstract and the slow Liberty view are linked under a one-instance top
# and timed, and the GDS is read back in KLayout against the abstract. The
# GDS must also fail against the abstract with swapped pins.
check-views: check-abstract $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN).gds | $(REPORT_DIR)
	VIEW_TOP=$(VIEW_TOP) $(OPENROAD) scripts/check_views.tcl -log $(LOG_DIR)/7_check_views.log \
	    | grep -E '^(PASS|FAIL|check_views)'
	$(PYTHON_EXE) scripts/check_views_gds.py $(KLAYOUT_TECH) $(VIEW_DIR)/$(DESIGN).gds \
	    $(VIEW_DIR)/$(DESIGN).lef $(DESIGN) | tee $(REPORT_DIR)/7_views_gds.txt
	$(PYTHON_EXE) scripts/check_views_gds.py $(KLAYOUT_TECH) $(VIEW_DIR)/$(DESIGN).gds \
	    $(VIEW_CASES)/pins_swapped.lef $(DESIGN) > $(VIEW_CASES)/gds_pins_swapped.txt || true
	grep -E '^(FAIL|check_views_gds)' $(VIEW_CASES)/gds_pins_swapped.txt
	grep -q '^FAIL pin_labels .*off their pin: in0_tdata\[0\] in3_tdata\[0\]' $(VIEW_CASES)/gds_pins_swapped.txt
	grep -q '^check_views_gds: FAIL, ' $(VIEW_CASES)/gds_pins_swapped.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# flow/checks.mk holds the project's own checks. Without it there is no
# own-checks rule, and sign-off stops at once instead of building for hours
# and then passing without them.
-include flow/checks.mk
ifeq ($(wildcard flow/checks.mk),)
SIGNOFF_FIRST = own-checks

own-checks:
	@echo "signoff: flow/checks.mk is missing, so the project's own checks cannot run" >&2
	@exit 1
endif

SIGNOFF_DIR  = build/signoff

# --record on a candidate pass writes runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=

# Every part runs even when another fails, so that one pass shows every miss,
# and the target fails if any part did. The own checks run beside the sign-off
# command, since each takes about an hour on the routed design.
signoff: $(SIGNOFF_FIRST) $(BUILD_DIR)/6_final.gds views
	failed=""; \
	$(MAKE) --no-print-directory check-gds || failed="$$failed check-gds"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory own-checks > $(LOG_DIR)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/demux.toml --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 | tee $(LOG_DIR)/signoff.log; \
	tail -n 1 $(LOG_DIR)/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	wait $$own || failed="$$failed own-checks"; \
	cat $(LOG_DIR)/own_checks.log; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"
