# ===========================================================================
# signoff.mk : whole build and sign-off of both levels
# ===========================================================================

SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff

# Run one step, log it and record PASS or FAIL; later steps run either way,
# so that one sign-off pass shows every miss. $(1) step name, $(2) command
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "---- $(1)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
	    echo "PASS $(1)" | tee -a $(SIGNOFF_LOGS)/results; \
	else \
	    tail -n 25 $(SIGNOFF_LOGS)/$(1).log; \
	    echo "FAIL $(1) (log in $(SIGNOFF_LOGS)/$(1).log)" | tee -a $(SIGNOFF_LOGS)/results; \
	fi
endef

# ---------------------------------------------------------------------------
# Sequence
# ---------------------------------------------------------------------------
# The slice's run goes to its default folder, where the top's levels check
# reads its verdict.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,row_layout,$(MAKE) --no-print-directory salu_row-final views)
	$(call signoff_step,row_signoff,$(SIGNOFF) run signoff/salu_row.toml -j $(SIGNOFF_JOBS) --record)
	$(call signoff_step,top_layout,$(MAKE) --no-print-directory salu-final)
	$(call signoff_step,top_signoff,$(SIGNOFF) run signoff/salu.toml -j $(SIGNOFF_JOBS) --record)
	$(call signoff_step,modes,$(MAKE) --no-print-directory -j 4 mode-constants)
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,xprop_rtl,$(MAKE) --no-print-directory xprop-rtl)
	$(call signoff_step,xprop_gates,$(MAKE) --no-print-directory xprop-gates)
	$(call signoff_step,row_targets,$(MAKE) --no-print-directory targets-salu_row)
	$(call signoff_step,top_targets,$(MAKE) --no-print-directory targets-salu)
	$(call signoff_step,power_sources,$(MAKE) --no-print-directory power-sources)
	$(call signoff_step,row_floorplan,$(MAKE) --no-print-directory floorplan-final-salu_row)
	$(call signoff_step,scan_shift,$(MAKE) --no-print-directory scan-sim \
	    SCAN_ROW_NETLIST=$(BUILD)/salu_row/6_final.v SCAN_TOP_NETLIST=$(BUILD)/salu/6_final.v)
	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/results); \
	 failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/results); \
	 echo "$$passed passed, $$failed failed" | tee $(SIGNOFF_LOGS)/summary; \
	 test "$$failed" -eq 0

# Floorplan targets on the finished slice
floorplan-final-salu_row: $(BUILD)/salu_row/6_final.odb
	CHECK_LEVEL=salu_row CHECK_DB=$< \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
