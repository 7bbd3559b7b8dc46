# ===========================================================================
# salu.toml : sign-off configuration of the stage top
# ===========================================================================

include  = ["signoff/salu.limits.toml", "signoff/salu.power.toml"]  # feed points: make bumps
design   = "design.json"
patience = 3                       # eight slices and 195,000 cells flat

[vars]
revision = "A0"                    # -D revision=B0 for the B0 figures

[files]
synth = "build/salu/1_synth.v"
odb   = "build/salu/6_final.odb"
gds   = "build/salu/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# The flow exports SALU_SCAN_FREE=1 to every command that make starts, to
# leave scan_en free in its own sessions; mission mode holds it at 0 by
# case analysis whatever the caller exports (Specification, section 5.1).
[[mode]]
name = "func"
sdc  = ["constraints/salu.func.sdc"]
vars = { SALU_REVISION = "$revision", SALU_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/salu.shift.sdc"]
vars = { SALU_REVISION = "$revision" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "salu_row"
lef   = "build/salu_row/views/salu_row.lef"
gds   = "build/salu_row/6_final.gds"
lib   = { slow = "build/salu_row/views/salu_row_SS.lib", typical = "build/salu_row/views/salu_row_TT.lib", fast = "build/salu_row/views/salu_row_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["ring_request_reg", "core_acknowledge_reg", "core_reset_flag_reg"]
reason = "request, acknowledge and core-in-reset flag each enter the other domain through a two-flop salu_sync"

[[crossing]]
scheme = "qualified"
from   = ["ring_hold_addr*", "ring_hold_wdata*", "ring_hold_write_reg", "core_hold_rdata*", "core_hold_failed_reg"]
reason = "held still while the request or acknowledge is high, and captured under an enable that follows the synchronized handshake"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The RTL joins each slice's scan_in pin to the top's scan_in port of its
# chain; the stitched layout puts a few of the top's registers in front of
# it. With scan_en low those pins reach only the slices' scan inputs, which
# the slices' own scan_en (the same port) deselects, so the comparisons hold
# them low as well (equiv and rtl passed so on the top of commit c0aa446).
[[inserted]]
hold   = { scan_en = 0, "u_row*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches every chain after placement, through the slices' scan inputs"
