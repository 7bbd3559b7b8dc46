# ===========================================================================
# ci.mk : continuous-integration sequence and floorplan checks
# ===========================================================================

CI_LOGS   := $(BUILD)/ci
CI_CORES  ?= $(THREADS)
SIGNOFF   ?= signoff
FLOORPLAN_FAULT := tests/cases/salu_row_flipped_sram.def
OUTLINE_FAULT    := tests/cases/salu_wide_outline.def
OUTLINE_SETTINGS := tests/cases/salu_outline_settings.tcl
comma     := ,
CI_ONLY   := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

.PHONY: ci floorplan-salu_row floorplan-salu floorplan-fault

# Run one step, log it and record PASS or FAIL; later steps run either way.
# $(1) step name, $(2) command
define ci_step
	@mkdir -p $(CI_LOGS)
	@echo "---- $(1)"
	@if $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
	    echo "PASS $(1)" | tee -a $(CI_LOGS)/results; \
	else \
	    tail -n 25 $(CI_LOGS)/$(1).log; \
	    echo "FAIL $(1) (log in $(CI_LOGS)/$(1).log)" | tee -a $(CI_LOGS)/results; \
	fi
endef

# ---------------------------------------------------------------------------
# Sequence
# ---------------------------------------------------------------------------
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	$(call ci_step,row_sources,$(SIGNOFF) run signoff/salu_row.toml -j $(CI_CORES) \
	    --only $(CI_ONLY) --out $(BUILD)/signoff/ci_row)
	$(call ci_step,top_sources,$(SIGNOFF) run signoff/salu.toml -j $(CI_CORES) \
	    --only $(CI_ONLY) --out $(BUILD)/signoff/ci_top)
	$(call ci_step,row_place,$(MAKE) --no-print-directory ci-place)
	$(call ci_step,row_early,$(SIGNOFF) run signoff/salu_row.toml -j $(CI_CORES) \
	    --early $(BUILD)/salu_row/3_1_global.odb --out $(BUILD)/signoff/ci_row_early)
	$(call ci_step,top_synth,$(MAKE) --no-print-directory salu-synth)
	$(call ci_step,top_early,$(SIGNOFF) run signoff/salu.toml -j $(CI_CORES) \
	    --early $(BUILD)/salu/1_synth.v --out $(BUILD)/signoff/ci_top_early)
	$(call ci_step,modes,$(MAKE) --no-print-directory -j 4 mode-constants)
	$(call ci_step,row_floorplan,$(MAKE) --no-print-directory floorplan-salu_row)
	$(call ci_step,floorplan_fault,$(MAKE) --no-print-directory floorplan-fault)
	$(call ci_step,xprop_rtl,$(MAKE) --no-print-directory xprop-rtl)
	$(call ci_step,checks_faults,$(MAKE) --no-print-directory checks-faults)
	@passed=$$(grep -c '^PASS' $(CI_LOGS)/results); \
	 failed=$$(grep -c '^FAIL' $(CI_LOGS)/results); \
	 echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/summary; \
	 test "$$failed" -eq 0

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
# The slice is judged once its chain is stitched, after detailed placement.
floorplan-salu_row: $(BUILD)/salu_row/3_3_stitch.odb
	CHECK_LEVEL=salu_row CHECK_DB=$< \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

floorplan-salu: $(BUILD)/salu/3_3_stitch.odb
	CHECK_LEVEL=salu CHECK_DB=$< \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The turned SRAM must fail the pair check, and the check as a whole.
floorplan-fault:
	@mkdir -p $(CI_LOGS)
	@if CHECK_LEVEL=salu_row CHECK_DB=$(FLOORPLAN_FAULT) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_LOGS)/floorplan_fault.out 2>&1; then \
	    echo "the check passed $(FLOORPLAN_FAULT)"; exit 1; \
	fi
	@grep '^FAIL sram_stacks .*bank2 (MY) faces east' $(CI_LOGS)/floorplan_fault.out \
	    || { echo "the check did not find the turned SRAM"; tail -n 20 $(CI_LOGS)/floorplan_fault.out; exit 1; }
	@if CHECK_LEVEL=salu CHECK_DB=$(OUTLINE_FAULT) CHECK_SETTINGS=$(OUTLINE_SETTINGS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_LOGS)/outline_fault.out 2>&1; then \
	    echo "the check passed $(OUTLINE_FAULT)"; exit 1; \
	fi
	@grep '^FAIL outline .*aspect ratio 1.385.*column channel of 16.000 um' $(CI_LOGS)/outline_fault.out \
	    || { echo "the check did not find the outline's faults"; tail -n 20 $(CI_LOGS)/outline_fault.out; exit 1; }
