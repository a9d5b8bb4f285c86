# ----------------------------------------------------------------------------
# dmtrx_1200.toml : sign-off configuration of the 1,200 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/dmtrx_1200.limits.toml", "signoff/dmtrx_power.toml"]
design  = "build/g1200/design.json"
patience = 4

# clk_afe is clk_dsp divided by 8 outside the block, with aligned edges, so
# the gearbox crossing is timed as a synchronous path.
related_clocks = [["clk_afe", "clk_dsp"]]

# The grade's build folder; another can be named while working
# (-D grade=build/other with --only).
[vars]
grade = "build/g1200"

# The grade has release 1.1's function, so the patched copy of the sources
# that make eco-budget writes is its RTL. Its design file is that of the
# copy with the grade's clocks (make grade-design).
[files]
synth = "$grade/1_synth.v"
odb   = "$grade/11_final.odb"
gds   = "$grade/11_final.gds"

# The chip takes the grade in place of release 1.1: the die, the core and
# every pin's shape, edge and order are those of release 1.1's final
# database. The grade builds its placement, trees and routes anew, so
# nothing inside the core is held.
[frozen]
start  = "build/eco/11_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the chip's floorplan, with the same outline and pins"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dmtrx_func.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3", CLK_AFE_PERIOD_PS = "6666.4" }

[[mode]]
name = "shift"
sdc  = ["constraints/dmtrx_shift.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3", CLK_AFE_PERIOD_PS = "6666.4" }

# ============================================================================
# Scan ports in functional mode
# ============================================================================
# Each scan port is held to a fifth of its chain's clock period, as the
# interface specification states.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ============================================================================
# Ports in shift mode
# ============================================================================
# The specification sets the scan ports' budgets: 2 ns in and out against
# scan_clk, with every other data port held to the same bound in shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_dsp_n", "rst_afe_n", "rst_oam_n", "rst_reg_n"]
reason = "reset inputs, asserted asynchronously and released through a reset synchronizer in each domain they reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request_toggle_q", "u_regport.acknowledge_toggle_q", "irq_level", "u_regport.dsp_up_q", "u_regport.reg_up_q"]
reason = "register port request and acknowledge toggles, the interrupt level, and each side's out-of-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_oam.u_write.write_gray", "u_oam.read_gray", "u_oam.u_write.near_up", "u_oam.read_up", "u_oam.last_toggle"]
reason = "OAM FIFO Gray pointers, each side's out-of-reset flag and the toggle of accepted last words, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_write_q", "u_regport.hold_addr_q", "u_regport.hold_wdata_q", "u_regport.result_q"]
reason = "register request and read data held stable while the toggle that qualifies them crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_oam.entries"]
reason = "FIFO words written before the Gray write pointer that qualifies them crosses"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL drives scan_out low"

# ============================================================================
# Hand-off views
# ============================================================================
# The committed text views and offset table equal the ones that make
# grade-backend has just built from the grade's final database, Liberty
# figures within 1%. The grade's abstract equals release 1.1's committed
# one, so that the chip can take the grade in its place.
[[rebuilt]]
committed = "views/dmtrx.lef"
built     = "$grade/handoff/dmtrx.lef"

[[rebuilt]]
committed = "grade/views/dmtrx.lef"
built     = "$grade/handoff/dmtrx.lef"

[[rebuilt]]
committed = "grade/views/dmtrx_slow.lib"
built     = "$grade/handoff/dmtrx_slow.lib"

[[rebuilt]]
committed = "grade/views/dmtrx_fast.lib"
built     = "$grade/handoff/dmtrx_fast.lib"

[[rebuilt]]
committed = "grade/views/dmtrx_func.sdc"
built     = "$grade/handoff/dmtrx_func.sdc"

[[rebuilt]]
committed = "grade/views/dmtrx_shift.sdc"
built     = "$grade/handoff/dmtrx_shift.sdc"

[[rebuilt]]
committed = "grade/views/offsets.tsv"
built     = "$grade/handoff/offsets.tsv"
