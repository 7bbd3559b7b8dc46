# ===========================================================================
# eco.mk : revision B0 of both levels from the A0 layouts
# ===========================================================================

B0_BUILD      := $(BUILD)/b0
B0_VARS       := SALU_SCAN_FREE=$(SALU_SCAN_FREE) SALU_REVISION=B0
B0_VIEWS      := $(B0_BUILD)/salu_row/views
B0_VIEW_FILES := $(B0_VIEWS)/salu_row.lef $(foreach corner,$(CORNERS),$(B0_VIEWS)/salu_row_$(corner).lib)

# Threads of each level's B0 ECO, pinned like THREADS, since the detailed
# route's result depends on them. The slice's ECO runs beside the top's
# A0 build, on four.
B0_ECO_THREADS_salu_row ?= 4
B0_ECO_THREADS_salu     ?= $(ROUTE_THREADS)

.PHONY: b0 b0-salu_row b0-salu

# Run one stage of a level in B0: $(1) level, $(2) script, $(3) log name,
# $(4) threads, $(5) further variables
define b0_stage
	@mkdir -p $(B0_BUILD)/$(1)/logs $(B0_BUILD)/$(1)/reports
	LEVEL=$(1) TOP=$(1) BUILD=$(B0_BUILD)/$(1) SDC=$($(1)_SDC) $(B0_VARS) $(5) \
	    $(TIME) -o $(B0_BUILD)/$(1)/logs/$(3).time $(OPENROAD) -no_init -no_splash -threads $(4) -exit flow/lib/$(2) \
	    > $(B0_BUILD)/$(1)/logs/$(3).log 2>&1 \
	    || { tail -20 $(B0_BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# ECO and final files of one level
# ---------------------------------------------------------------------------
# B0 starts from the level's A0 layout. $(1) level, $(2) inputs from the
# slice's B0 build, $(3) further variables
define b0_rules

$(B0_BUILD)/$(1)/sig/eco.sig: $(BUILD)/$(1)/6_final.odb $(2) FORCE
	$$(call signature,$(BUILD)/$(1)/6_final.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl,$(1) $(CORNERS) $(B0_VARS) $(B0_ECO_THREADS_$(1)))

$(B0_BUILD)/$(1)/5_3_eco.odb: $(B0_BUILD)/$(1)/sig/eco.sig
	$$(call b0_stage,$(1),eco.tcl,5_3_eco,$(B0_ECO_THREADS_$(1)),CORNERS="$(CORNERS)" ECO_SOURCE=$(BUILD)/$(1)/6_final.odb $(3))

$(B0_BUILD)/$(1)/sig/final.sig: $(B0_BUILD)/$(1)/5_3_eco.odb FORCE
	$$(call signature,$(B0_BUILD)/$(1)/5_3_eco.odb $$($(1)_SDC) $(SDC_SOURCES) $(2) $(LIB_SCRIPTS) \
	    flow/lib/finish.tcl flow/$(1)/setup.tcl,$(1) $(CORNERS) $(B0_VARS))

$(B0_BUILD)/$(1)/6_final.odb: $(B0_BUILD)/$(1)/sig/final.sig
	$$(call b0_stage,$(1),finish.tcl,6_final,$(THREADS),CORNERS="$(CORNERS)" $(3))

$(B0_BUILD)/$(1)/6_final.v $(B0_BUILD)/$(1)/6_final.def $(B0_BUILD)/$(1)/6_final.gds: $(B0_BUILD)/$(1)/6_final.odb ;

endef

# The top reads the B0 slice by its abstract, timing views and GDS.
$(eval $(call b0_rules,salu_row,,))
$(eval $(call b0_rules,salu,$(B0_VIEW_FILES) $(B0_BUILD)/salu_row/6_final.gds,SLICE_BUILD=$(B0_BUILD)/salu_row))

# ---------------------------------------------------------------------------
# Views of the B0 slice
# ---------------------------------------------------------------------------
# One session for each corner, as in A0
$(B0_BUILD)/salu_row/sig/views.sig: $(B0_BUILD)/salu_row/6_final.odb FORCE
	$(call signature,$(B0_BUILD)/salu_row/6_final.odb $(salu_row_SDC) $(SDC_SOURCES) $(LIB_SCRIPTS) flow/lib/views.tcl,$(CORNERS) $(B0_VARS))

$(B0_VIEWS)/salu_row.lef: $(B0_BUILD)/salu_row/sig/views.sig
	$(call b0_stage,salu_row,views.tcl,views_lef,$(THREADS),VIEW=lef)

$(B0_VIEWS)/salu_row_%.lib: $(B0_BUILD)/salu_row/sig/views.sig
	$(call b0_stage,salu_row,views.tcl,views_$*,$(THREADS),VIEW=lib CORNERS=$*)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
b0-salu_row: $(B0_BUILD)/salu_row/6_final.odb $(B0_VIEW_FILES)
b0-salu: $(B0_BUILD)/salu/6_final.odb
b0: b0-salu_row b0-salu
