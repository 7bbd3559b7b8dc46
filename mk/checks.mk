# ===========================================================================
# checks.mk : flat timing, four-state runs and layout targets
# ===========================================================================

CHECKS_LOGS    := $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECK_TIMEOUT  ?= 1800
STA            ?= sta
IVERILOG       ?= iverilog
VVP            ?= vvp

# Final views of both levels from the flow. The extraction has one set of
# rules, so one SPEF serves both corners unless FINAL_*_SPEF_SS or _FF is
# given, such as a sign-off run's parasitics.
FINAL_TOP_NETLIST   ?= $(BUILD)/salu/6_final.v
FINAL_SLICE_NETLIST ?= $(BUILD)/salu_row/6_final.v
FINAL_TOP_SPEF      ?= $(BUILD)/salu/6_final.extracted.spef
FINAL_SLICE_SPEF    ?= $(BUILD)/salu_row/6_final.extracted.spef
FINAL_DB_salu       ?= $(BUILD)/salu/6_final.odb
FINAL_DB_salu_row   ?= $(BUILD)/salu_row/6_final.odb

FLAT_RUNS   := func_SS func_FF shift_SS shift_FF
XPROP_BENCH := tb/models/fakeram_256x64.sv tb/xprop/salu_xprop_cells.v tb/xprop/salu_xprop_tb.sv

FLAT_FAULT    := tests/cases/salu_row_ports_only.v
XPROP_FAULT   := tests/cases/salu_ring_stop_unreset.sv
TARGETS_FAULT := tests/cases/salu_targets_fault.def
TARGETS_LEFS  := tests/cases/salu_row_outline.lef
POWER_SOURCES := signoff/salu.power.toml
POWER_FAULT   := tests/cases/salu_power_first_floorplan.toml
MODES_FAULT   := tests/cases/salu_row_modes_free.toml

.PHONY: checks checks-faults flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) \
        xprop-rtl xprop-gates targets-salu_row targets-salu flat-fault xprop-fault targets-fault \
        power-sources power-sources-fault mode-constants mode-constants-fault \
        $(addprefix mode-constants-,$(MODE_CONFIGS))

# Run a check into its log, show its result lines and keep its status.
# A time-out ends it with status 124. $(1) log, $(2) command
define run_check
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL) |^[0-9]+ passed' $(1); \
	 [ $$status -eq 0 ] || echo "exit status $$status, log in $(1)"; \
	 exit $$status
endef

# The bench always finishes normally, so its verdict is read from its summary.
# $(1) log, $(2) simulation
define run_bench
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	 grep -E '^(PASS|FAIL) |^[0-9]+ passed' $(1); \
	 [ $$status -eq 0 ] || { echo "exit status $$status, log in $(1)"; exit 1; }; \
	 grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(1) || { echo "no clean verdict, log in $(1)"; exit 1; }
endef

checks: flat-timing xprop-rtl xprop-gates targets-salu_row targets-salu power-sources
checks-faults: flat-fault xprop-fault targets-fault power-sources-fault mode-constants-fault

# ---------------------------------------------------------------------------
# Package model
# ---------------------------------------------------------------------------
# The top's sign-off runs read their feed points from a copy of the output of
# 'make bumps', which must equal the one from the current floorplan.
power-sources: $(BUILD)/salu/bumps.toml
	$(call run_check,$(CHECKS_LOGS)/power_sources.log,\
	    $(PYTHON_EXE) scripts/check_power_sources.py $< $(POWER_SOURCES))

# The first floorplan's model, 50 um short of the east edge, must fail.
power-sources-fault:
	@mkdir -p $(CHECKS_LOGS)
	@if $(PYTHON_EXE) scripts/check_power_sources.py $(POWER_SOURCES) $(POWER_FAULT) \
	    > $(CHECKS_LOGS)/power_sources_fault.out 2>&1; then \
	    echo "the check passed $(POWER_FAULT)"; exit 1; \
	fi
	@grep '^FAIL power_sources VDD: committed 720 points' $(CHECKS_LOGS)/power_sources_fault.out \
	    || { echo "the check did not find the stale model"; cat $(CHECKS_LOGS)/power_sources_fault.out; exit 1; }
	@echo "PASS: the first floorplan's model failed the check"

# ---------------------------------------------------------------------------
# Sign-off modes
# ---------------------------------------------------------------------------
# Every sign-off configuration's modes, each read with the variables that make
# exports and the mode's own on top, as a sign-off run that make starts reads
# them: scan_en held at 0 in func and at 1 in shift, with no path from it.
# The synthesized netlists serve: the check reads the port scan_en alone.
MODE_NETLISTS_salu_row := $(BUILD)/salu_row/1_synth.v
MODE_NETLISTS_salu     := $(BUILD)/salu_row/1_synth.v $(BUILD)/salu/1_synth.v

MODE_CONFIGS := salu_row salu_row_b0 salu salu_b0

mode-constants: $(addprefix mode-constants-,$(MODE_CONFIGS))

$(addprefix mode-constants-,$(MODE_CONFIGS)): mode-constants-%: $(BUILD)/salu_row/1_synth.v $(BUILD)/salu/1_synth.v
	$(call run_check,$(CHECKS_LOGS)/modes/$*.log,\
	    $(PYTHON_EXE) scripts/check_modes.py signoff/$*.toml $(subst _b0,,$*) $(MODE_NETLISTS_$(subst _b0,,$*)))

# Modes with no SALU_SCAN_FREE of their own must fail func under make.
mode-constants-fault: $(BUILD)/salu_row/1_synth.v
	@mkdir -p $(CHECKS_LOGS)
	@if $(PYTHON_EXE) scripts/check_modes.py $(MODES_FAULT) salu_row $< \
	    > $(CHECKS_LOGS)/modes_fault.out 2>&1; then \
	    echo "the check passed $(MODES_FAULT)"; exit 1; \
	fi
	@grep '^FAIL mode func: scan_en reads X, [1-9][0-9]* timing paths from it (SALU_SCAN_FREE 1)' \
	    $(CHECKS_LOGS)/modes_fault.out \
	    || { echo "the check did not find scan_en free in func"; cat $(CHECKS_LOGS)/modes_fault.out; exit 1; }
	@echo "PASS: modes with scan_en free in func failed the check"

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# One session for each mode and corner: func_SS, func_FF, shift_SS, shift_FF
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call run_check,$(CHECKS_LOGS)/flat_timing/$*.log,\
	    env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(or $(FINAL_TOP_SPEF_$(word 2,$(subst _, ,$*))),$(FINAL_TOP_SPEF)) \
	    FLAT_SLICE_SPEF=$(or $(FINAL_SLICE_SPEF_$(word 2,$(subst _, ,$*))),$(FINAL_SLICE_SPEF)) \
	    FLAT_WORK=$(CHECKS_LOGS)/flat_timing/$* \
	    $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl)

# A slice with ports only must fail the hierarchy and find no loop path.
flat-fault: $(BUILD)/salu/1_synth.v
	@mkdir -p $(CHECKS_LOGS)
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=ideal FLAT_TOP_NETLIST=$< FLAT_SLICE_NETLIST=$(FLAT_FAULT) \
	    FLAT_WORK=$(CHECKS_LOGS)/flat_fault timeout $(CHECK_TIMEOUT) \
	    $(STA) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl \
	    > $(CHECKS_LOGS)/flat_fault.out 2>&1; then \
	    echo "the check passed $(FLAT_FAULT)"; exit 1; \
	fi
	@grep '^FAIL hierarchy .*8 of 8 slices have no cells' $(CHECKS_LOGS)/flat_fault.out \
	    && grep '^FAIL cm_loop/func/SS ' $(CHECKS_LOGS)/flat_fault.out \
	    || { echo "the check did not find the empty slices"; tail -n 20 $(CHECKS_LOGS)/flat_fault.out; exit 1; }

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
XPROP_CELLS := $(CHECKS_LOGS)/xprop/cells.v

$(XPROP_CELLS): scripts/xprop_cells.tcl flow/lib/platform.tcl
	@mkdir -p $(@D)
	XPROP_CELLS=$@.tmp $(YOSYS) -q -c scripts/xprop_cells.tcl
	@mv $@.tmp $@

xprop-rtl:
	@mkdir -p $(CHECKS_LOGS)/xprop
	$(IVERILOG) -g2012 -gsupported-assertions -s salu_xprop_tb -o $(CHECKS_LOGS)/xprop/rtl.vvp \
	    $(salu_RTL) $(XPROP_BENCH) > $(CHECKS_LOGS)/xprop/rtl.compile.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(CHECKS_LOGS)/xprop/rtl.compile.log | tail -20; exit 1; }
	$(call run_bench,$(CHECKS_LOGS)/xprop/rtl.log,$(VVP) -n $(CHECKS_LOGS)/xprop/rtl.vvp)

xprop-gates: $(XPROP_CELLS)
	@mkdir -p $(CHECKS_LOGS)/xprop
	$(IVERILOG) -g2012 -s salu_xprop_tb -o $(CHECKS_LOGS)/xprop/gates.vvp \
	    $(XPROP_CELLS) $(XPROP_BENCH) $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) \
	    > $(CHECKS_LOGS)/xprop/gates.compile.log 2>&1 \
	    || { tail -20 $(CHECKS_LOGS)/xprop/gates.compile.log; exit 1; }
	$(call run_bench,$(CHECKS_LOGS)/xprop/gates.log,$(VVP) -n $(CHECKS_LOGS)/xprop/gates.vvp)

# A ring stop whose frame flag has no reset must leave ring_out_valid unknown.
xprop-fault:
	@mkdir -p $(CHECKS_LOGS)/xprop
	@$(IVERILOG) -g2012 -gsupported-assertions -s salu_xprop_tb -o $(CHECKS_LOGS)/xprop/fault.vvp \
	    $(filter-out $(RTL_DIR)/salu_ring_stop.sv,$(salu_RTL)) $(XPROP_FAULT) $(XPROP_BENCH) \
	    > $(CHECKS_LOGS)/xprop/fault.compile.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(CHECKS_LOGS)/xprop/fault.compile.log | tail -20; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(VVP) -n $(CHECKS_LOGS)/xprop/fault.vvp > $(CHECKS_LOGS)/xprop/fault.out 2>&1
	@if grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECKS_LOGS)/xprop/fault.out; then \
	    echo "the check passed $(XPROP_FAULT)"; exit 1; \
	fi
	@grep '^FAIL ring_out_valid .* samples unknown' $(CHECKS_LOGS)/xprop/fault.out \
	    || { echo "the check did not find the unknown ring_out_valid"; tail -n 20 $(CHECKS_LOGS)/xprop/fault.out; exit 1; }

# ---------------------------------------------------------------------------
# Channels, threshold flavours and hold buffers
# ---------------------------------------------------------------------------
targets-salu_row targets-salu: targets-%:
	$(call run_check,$(CHECKS_LOGS)/targets_$*.log,\
	    env TARGETS_DB=$(FINAL_DB_$*) $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl)

# The wide channel, the SLVT share and the hold buffers must each fail.
targets-fault:
	@mkdir -p $(CHECKS_LOGS)
	@if TARGETS_DB=$(TARGETS_FAULT) TARGETS_LEFS="$(TARGETS_LEFS)" \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(CHECKS_LOGS)/targets_fault.out 2>&1; then \
	    echo "the check passed $(TARGETS_FAULT)"; exit 1; \
	fi
	@grep '^FAIL channels .*16.000 um between u_row1 and u_row4' $(CHECKS_LOGS)/targets_fault.out \
	    && grep '^FAIL slvt_share .*33.3% of 6 cells' $(CHECKS_LOGS)/targets_fault.out \
	    && grep '^FAIL hold_buffers .*3 hold buffers' $(CHECKS_LOGS)/targets_fault.out \
	    || { echo "the check did not find every fault"; tail -n 20 $(CHECKS_LOGS)/targets_fault.out; exit 1; }

# ---------------------------------------------------------------------------
# Revision B0 margins
# ---------------------------------------------------------------------------
# Pins between the B0 and A0 transition limits and hold endpoints that B0's
# uncertainty would make negative, by level, mode and corner. A figure for
# the run record, not a check.
.PHONY: b0-margin b0-margin-salu_row b0-margin-salu
b0-margin: b0-margin-salu_row b0-margin-salu

define b0_margin_rule
b0-margin-$(1):
	@mkdir -p $(CHECKS_LOGS)
	@for mode in func shift; do for corner in $(CORNERS); do \
	    log=$(CHECKS_LOGS)/b0_margin_$(1)_$$$${mode}_$$$$corner.log; \
	    env LEVEL=$(1) TOP=$(1) BUILD=$(BUILD)/$(1) SDC=$(SDC_DIR)/$(1).$$$$mode.sdc CORNERS=$$$$corner \
	        SALU_SCAN_FREE=0 SALU_REVISION=A0 MARGIN_DB=$(FINAL_DB_$(1)) \
	        MARGIN_SPEF=$(BUILD)/$(1)/6_final.extracted.spef \
	        $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/b0_margin.tcl \
	        > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
	    echo "$$$$mode: $$$$(grep '^MARGIN' $$$$log)"; \
	done; done
endef
$(foreach level,salu_row salu,$(eval $(call b0_margin_rule,$(level))))
