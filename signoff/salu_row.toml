# ===========================================================================
# salu_row.toml : sign-off configuration of the row slice
# ===========================================================================

include = "signoff/salu_row.limits.toml"
design  = "designs/salu_row.json"

[vars]
revision = "A0"                    # -D revision=B0 for the B0 figures

[files]
synth = "build/salu_row/1_synth.v"
odb   = "build/salu_row/6_final.odb"
gds   = "build/salu_row/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# The flow exports SALU_SCAN_FREE=1 to every command that make starts, to
# leave scan_en free in its own sessions; mission mode holds it at 0 by
# case analysis whatever the caller exports (Specification, section 5.1).
[[mode]]
name = "func"
sdc  = ["constraints/salu_row.func.sdc"]
vars = { SALU_REVISION = "$revision", SALU_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/salu_row.shift.sdc"]
vars = { SALU_REVISION = "$revision" }

# ---------------------------------------------------------------------------
# Port budgets of the Interface Description, section 3
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["cm_cand"]
modes     = ["func"]
output_ns = [0.0, 0.740]

[[timing.port]]
name     = ["cm_min"]
modes    = ["func"]
input_ns = [0.0, 0.800]

[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["rst_n", "req_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chain after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
mode = "func"
