# ===========================================================================
# Makefile : RTL to GDS and views for the slice and the top
# ===========================================================================

THREADS   ?= 8
ROUTE_THREADS ?= 12
# Detailed routing and the ECO stage of the top run alone on the machine
# once the slice is built, on fourteen threads (102 minutes for the top's
# route on twelve in the build of commit 438d51b).
salu_row_ROUTE_THREADS ?= $(ROUTE_THREADS)
salu_ROUTE_THREADS     ?= 14
RTL_DIR   ?= rtl
SDC_DIR   ?= constraints
BUILD     := build
OPENROAD  ?= openroad
YOSYS     ?= yosys
CORNERS   := SS TT FF
REPAIR_CORNERS := SS FF
PERIOD_PS := 1000
TIME      := /usr/bin/time -f "%e s, %M KB"

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp
export PYTHON_EXE ?= python3

# The flow times scan_en as a free input, so that its net is buffered and
# shift paths can be repaired. Every command that make starts inherits the
# variable, so the sign-off configurations set SALU_SCAN_FREE=0 in their mode
# func, which holds scan_en by case analysis (make mode-constants checks it).
export SALU_SCAN_FREE ?= 1
export SALU_REVISION  ?= A0
SDC_VARS := SALU_SCAN_FREE=$(SALU_SCAN_FREE) SALU_REVISION=$(SALU_REVISION)

.DELETE_ON_ERROR:
.PHONY: FORCE salu_row-synth salu_row-floorplan salu_row-global salu_row-place salu_row-stitch \
        salu_row-cts salu_row-grt salu_row-route salu_row-eco salu_row-final \
        salu-synth salu-floorplan salu-global salu-place salu-stitch \
        salu-cts salu-grt salu-route salu-eco salu-close salu-final \
        views ci-place bumps clean-salu_row clean-salu

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
salu_row_RTL := $(RTL_DIR)/salu_pkg.sv $(sort $(wildcard $(RTL_DIR)/salu_row*.sv)) \
                $(RTL_DIR)/salu_sram.sv $(RTL_DIR)/salu_clock_gate.sv
salu_RTL     := $(RTL_DIR)/salu_pkg.sv $(filter-out $(RTL_DIR)/salu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/salu*.sv)))

salu_row_BLACKBOXES :=
salu_BLACKBOXES     := salu_row
salu_row_KEEP       := salu_row_cmadd
salu_KEEP           := salu_min4 salu_hash

# Global routing counts M6 at 58% of its tracks, and the top's overflow stays
# there, over the slices beside the central channel. The top's global route
# stops after five rounds and leaves the rest to detailed routing, which has
# every track. Its clock nets keep the default rule, since the router
# restarted its rounds for each rule that it dropped: with double spacing on
# the trunk and feeds it dropped the rule of the junction, the west branch
# and the ring feeds, and had not ended after 35 minutes. The clock nets
# above the leaves keep to M6 and M7 (flow/salu/setup.tcl). It repairs on the
# route's parasitics read back as SPEF, after the clock balance of
# flow/salu/balance.tcl, and routes only the changed nets again (see
# flow/lib/global_route.tcl).
salu_GRT_OPTIONS     := -allow_congestion
salu_GRT_ITERATIONS  := 5
salu_GRT_CLOCK_RULES := default
salu_GRT_REPAIR      := spef
# Hold is repaired on the route with 5 ps more than after the tree (5 ps),
# for the change from the global route to the extracted wires, which has
# not been measured on this level yet.
salu_GRT_HOLD_MARGIN := 10
# Threads of the top's repair stage after its ECO (flow/salu/close.tcl):
# twelve, the count of run 80, whose route came out clean
salu_CLOSE_THREADS   ?= 12
# The stage that each level's final reads: the slice's ECO, and the top's
# repair stage after its ECO
salu_row_FINAL_SOURCE := 5_3_eco
salu_FINAL_SOURCE     := 5_4_close

salu_row_SDC ?= $(SDC_DIR)/salu_row.func.sdc
salu_SDC     ?= $(SDC_DIR)/salu.func.sdc
SDC_SOURCES  := $(wildcard $(SDC_DIR)/revision.tcl)

LIB_SCRIPTS := flow/lib/platform.tcl flow/lib/setup.tcl flow/lib/fp_util.tcl flow/lib/report.tcl

VIEWS       := $(BUILD)/salu_row/views
VIEW_FILES  := $(VIEWS)/salu_row.lef $(foreach corner,$(CORNERS),$(VIEWS)/salu_row_$(corner).lib)

# ---------------------------------------------------------------------------
# Content signatures
# ---------------------------------------------------------------------------
# A stage reruns only when the text of one of its inputs or settings
# changes: each signature is rewritten only when its hash list differs, and
# make then sees an unchanged time stamp on an unchanged input.
define signature
	@mkdir -p $(@D)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run one stage of a level: $(1) level, $(2) script, $(3) log name,
# $(4) corners loaded, if not the slow one alone, $(5) threads, if not
# THREADS
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) TOP=$(1) BUILD=$(BUILD)/$(1) SDC=$($(1)_SDC) $(if $(4),CORNERS="$(4)") \
	    $(TIME) -o $(BUILD)/$(1)/logs/$(3).time $(OPENROAD) -no_init -no_splash -threads $(if $(5),$(5),$(THREADS)) -exit flow/lib/$(2) \
	    > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
define level_rules

$(BUILD)/$(1)/sig/synth.sig: FORCE
	$$(call signature,$$($(1)_RTL) flow/lib/synth.tcl flow/lib/platform.tcl,\
	    $(1) $$($(1)_BLACKBOXES) $$($(1)_KEEP) $(PERIOD_PS) $$($(1)_RTL))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/sig/synth.sig
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL=$(1) TOP=$(1) NETLIST=$$@.tmp REPORTS=$(BUILD)/$(1)/reports CLOCK_PERIOD=$(PERIOD_PS) \
	    BLACKBOXES="$$($(1)_BLACKBOXES)" KEEP_MODULES="$$($(1)_KEEP)" RTL_FILES="$$($(1)_RTL)" \
	    $(TIME) -o $(BUILD)/$(1)/logs/1_synth.time $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/lib/synth.tcl \
	    || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@mv $$@.tmp $$@

$(BUILD)/$(1)/sig/floorplan.sig: $(BUILD)/$(1)/1_synth.v $$($(1)_SDC) $(2) FORCE
	$$(call signature,$(BUILD)/$(1)/1_synth.v $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) flow/lib/scan.tcl \
	    flow/lib/pdn.tcl flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl,\
	    $(1) $$($(1)_SDC) $(SDC_VARS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/sig/floorplan.sig
	$$(call openroad_stage,$(1),floorplan.tcl,2_floorplan)

$(BUILD)/$(1)/sig/global.sig: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call signature,$(BUILD)/$(1)/2_floorplan.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/global_place.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/repeaters.tcl),$(1) $(THREADS) $(SDC_VARS))

$(BUILD)/$(1)/3_1_global.odb: $(BUILD)/$(1)/sig/global.sig
	$$(call openroad_stage,$(1),global_place.tcl,3_1_global)

$(BUILD)/$(1)/sig/place.sig: $(BUILD)/$(1)/3_1_global.odb FORCE
	$$(call signature,$(BUILD)/$(1)/3_1_global.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/place.tcl flow/$(1)/setup.tcl,$(1) $(THREADS) $(SDC_VARS))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/sig/place.sig
	$$(call openroad_stage,$(1),place.tcl,3_place)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/3_place.odb flow/lib/image.tcl
	$$(call openroad_stage,$(1),image.tcl,image)

$(BUILD)/$(1)/sig/stitch.sig: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call signature,$(BUILD)/$(1)/3_place.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/stitch.tcl flow/$(1)/setup.tcl,$(1) $(SDC_VARS))

$(BUILD)/$(1)/3_3_stitch.odb: $(BUILD)/$(1)/sig/stitch.sig
	$$(call openroad_stage,$(1),stitch.tcl,3_3_stitch)

$(BUILD)/$(1)/sig/cts.sig: $(BUILD)/$(1)/3_3_stitch.odb FORCE
	$$(call signature,$(BUILD)/$(1)/3_3_stitch.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_procs.tcl),$(1) $(THREADS) $(REPAIR_CORNERS) $(SDC_VARS))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/sig/cts.sig
	$$(call openroad_stage,$(1),cts.tcl,4_cts,$(REPAIR_CORNERS))

$(BUILD)/$(1)/sig/grt.sig: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call signature,$(BUILD)/$(1)/4_cts.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/global_route.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/clock_procs.tcl flow/$(1)/balance.tcl),$(1) $(THREADS) $(REPAIR_CORNERS) $(SDC_VARS)$$(if \
	    $$($(1)_GRT_OPTIONS)$$($(1)_GRT_ITERATIONS)$$($(1)_GRT_CLOCK_RULES)$$($(1)_GRT_REPAIR), \
	    GRT_OPTIONS=$$($(1)_GRT_OPTIONS) GRT_ITERATIONS=$$($(1)_GRT_ITERATIONS) \
	    GRT_CLOCK_RULES=$$($(1)_GRT_CLOCK_RULES) GRT_REPAIR=$$($(1)_GRT_REPAIR) \
	    GRT_HOLD_MARGIN=$$($(1)_GRT_HOLD_MARGIN)))

$(BUILD)/$(1)/5_1_grt.odb: export GRT_OPTIONS = $$($(1)_GRT_OPTIONS)
$(BUILD)/$(1)/5_1_grt.odb: export GRT_ITERATIONS = $$($(1)_GRT_ITERATIONS)
$(BUILD)/$(1)/5_1_grt.odb: export GRT_CLOCK_RULES = $$($(1)_GRT_CLOCK_RULES)
$(BUILD)/$(1)/5_1_grt.odb: export GRT_REPAIR = $$($(1)_GRT_REPAIR)
$(BUILD)/$(1)/5_1_grt.odb: export GRT_HOLD_MARGIN = $$($(1)_GRT_HOLD_MARGIN)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/sig/grt.sig
	$$(call openroad_stage,$(1),global_route.tcl,5_1_grt,$(REPAIR_CORNERS))

$(BUILD)/$(1)/sig/route.sig: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call signature,$(BUILD)/$(1)/5_1_grt.odb $(LIB_SCRIPTS) flow/lib/route.tcl flow/$(1)/setup.tcl,\
	    $(1) $($(1)_ROUTE_THREADS))

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/sig/route.sig
	$$(call openroad_stage,$(1),route.tcl,5_2_route,,$($(1)_ROUTE_THREADS))

# The ECO reports every corner, and its repair sees them all.
$(BUILD)/$(1)/sig/eco.sig: $(BUILD)/$(1)/5_2_route.odb FORCE
	$$(call signature,$(BUILD)/$(1)/5_2_route.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl,$(1) $($(1)_ROUTE_THREADS) $(CORNERS) $(SDC_VARS))

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/sig/eco.sig
	$$(call openroad_stage,$(1),eco.tcl,5_3_eco,$(CORNERS),$($(1)_ROUTE_THREADS))

$(BUILD)/$(1)/sig/final.sig: $(BUILD)/$(1)/$($(1)_FINAL_SOURCE).odb FORCE
	$$(call signature,$(BUILD)/$(1)/$($(1)_FINAL_SOURCE).odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/finish.tcl flow/$(1)/setup.tcl,$(1) $(CORNERS) $(SDC_VARS) $($(1)_FINAL_SOURCE))

# The database, netlist, DEF and GDS come from one session.
$(BUILD)/$(1)/6_final.odb: export FINAL_SOURCE = $($(1)_FINAL_SOURCE)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/sig/final.sig
	$$(call openroad_stage,$(1),finish.tcl,6_final,$(CORNERS))

$(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb ;

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/6_final.gds flow/lib/routed_image.py
	$(PYTHON_EXE) flow/lib/routed_image.py $$< $$@

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-global: $(BUILD)/$(1)/3_1_global.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/placed.png
$(1)-stitch: $(BUILD)/$(1)/3_3_stitch.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-grt: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/routed.png

clean-$(1):
	rm -rf $(BUILD)/$(1)

endef

# The top reads the finished slice by its abstract and timing views.
$(eval $(call level_rules,salu_row,))
$(eval $(call level_rules,salu,$(VIEW_FILES)))

# The top's last repairs on its routed ECO, which its final reads
$(BUILD)/salu/sig/close.sig: $(BUILD)/salu/5_3_eco.odb FORCE
	$(call signature,$(BUILD)/salu/5_3_eco.odb $(salu_SDC) $(SDC_SOURCES) $(VIEW_FILES) $(LIB_SCRIPTS) \
	    flow/salu/setup.tcl flow/salu/close.tcl,salu $(salu_CLOSE_THREADS) $(CORNERS) $(SDC_VARS))
$(BUILD)/salu/5_4_close.odb: $(BUILD)/salu/sig/close.sig
	$(call openroad_stage,salu,../salu/close.tcl,5_4_close,$(CORNERS),$(salu_CLOSE_THREADS))
salu-close: $(BUILD)/salu/5_4_close.odb

# ---------------------------------------------------------------------------
# Views of the finished slice
# ---------------------------------------------------------------------------
# One session for each corner, from the SDC without its driving cells.
$(BUILD)/salu_row/sig/views.sig: $(BUILD)/salu_row/6_final.odb FORCE
	$(call signature,$(BUILD)/salu_row/6_final.odb $(salu_row_SDC) $(SDC_SOURCES) $(LIB_SCRIPTS) flow/lib/views.tcl,$(CORNERS) $(SDC_VARS))

$(VIEWS)/salu_row.lef: $(BUILD)/salu_row/sig/views.sig
	@mkdir -p $(VIEWS)
	LEVEL=salu_row TOP=salu_row BUILD=$(BUILD)/salu_row SDC=$(salu_row_SDC) VIEW=lef \
	    $(TIME) -o $(BUILD)/salu_row/logs/views_lef.time $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(BUILD)/salu_row/logs/views_lef.log 2>&1 \
	    || { tail -20 $(BUILD)/salu_row/logs/views_lef.log; exit 1; }

$(VIEWS)/salu_row_%.lib: $(BUILD)/salu_row/sig/views.sig
	@mkdir -p $(VIEWS)
	LEVEL=salu_row TOP=salu_row BUILD=$(BUILD)/salu_row SDC=$(salu_row_SDC) VIEW=lib CORNERS=$* \
	    $(TIME) -o $(BUILD)/salu_row/logs/views_$*.time $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(BUILD)/salu_row/logs/views_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/salu_row/logs/views_$*.log; exit 1; }

views: $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci-place: $(BUILD)/salu_row/3_1_global.odb
	LEVEL=salu_row TOP=salu_row BUILD=$(BUILD)/salu_row SDC=$(salu_row_SDC) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/checks.tcl \
	    > $(BUILD)/salu_row/logs/ci_checks.log 2>&1 \
	    || { tail -30 $(BUILD)/salu_row/logs/ci_checks.log; exit 1; }
	@tail -8 $(BUILD)/salu_row/logs/ci_checks.log

# ---------------------------------------------------------------------------
# Package model
# ---------------------------------------------------------------------------
bumps: $(BUILD)/salu/bumps.toml

$(BUILD)/salu/bumps.toml: $(BUILD)/salu/2_floorplan.odb flow/lib/bumps.tcl
	$(call openroad_stage,salu,bumps.tcl,bumps)

FORCE:

include $(wildcard mk/*.mk)
