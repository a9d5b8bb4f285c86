# ----------------------------------------------------------------------------
# dmtrx_eco.toml : sign-off configuration of the ENERGY_BUDGET ECO
# ----------------------------------------------------------------------------
include = ["signoff/dmtrx.limits.toml", "signoff/dmtrx_power.toml"]
design  = "build/eco/design.json"
patience = 4

# clk_afe is clk_dsp divided by 8 outside the block, with aligned edges, so
# the gearbox crossing is timed as a synchronous path.
related_clocks = [["clk_afe", "clk_dsp"]]

# The patched copy's netlist is the reference of equiv, and the ECO's
# routed database and GDS are judged.
[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/11_final.odb"
gds   = "build/eco/11_final.gds"

# ============================================================================
# Frozen against release 1.0.1
# ============================================================================
# Only the old cones of the changed ENERGY_BUDGET bits may leave the layout.
[frozen]
start  = "build/flow/11_final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_080245_", "_080246_", "_080247_", "_080248_", "_080253_", "_080254_",
  "_080255_", "_080256_", "_080269_", "_080270_", "_080271_", "_080272_",
  "_080275_", "_080276_", "_080277_", "_080278_", "_080279_", "_080280_",
  "_080283_", "_080284_", "_080291_", "_080292_", "_080295_", "_080296_",
  "_080301_", "_080302_", "_080303_", "_080304_", "_080305_", "_080306_",
]
reason = "gates of the old next-state cones of the ENERGY_BUDGET bits whose reset value changes, left driving nothing once the new cones drive the D pins, and swept"

# ============================================================================
# ECO size
# ============================================================================
# Every start cell stays where it is; new gates go only into the gaps that
# the fill leaves.
[[goal]]
figure = "cells_moved"
max = 0

# The new cones of the 15 bits whose reset value goes from 1 to 0, as
# eco/cones.py carries them from the patched netlist: each bit's AO21 and
# AOI21, 16 gates of address decode shared by them, and the buffer on the
# reset synchronizer's output.
[[goal]]
figure = "cells_added"
max = 47

# Two gates a changed bit, the AO21 and the OAI21 or OA21 of its old cone
# that no other bit shares, as on an older database of the same RTL, where
# the sweep took 30; four more allow for hold buffers left on the D nets.
[[goal]]
figure = "cells_removed"
max = 34

# The new nets, the leaf nets that gain pins and the nets that lose one to
# the sweep: 130 by the ECO's own count on the older database, which
# sign-off counted as 169 with the neighbours that the router moved. The
# bound leaves room for some 30 more such neighbours.
[[goal]]
figure = "nets_rerouted"
max = 200

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dmtrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmtrx_shift.sdc"]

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
# The committed text views equal the ones that make eco-budget has just
# built from the ECO's database, Liberty figures within 1%.
[[rebuilt]]
committed = "eco/views/dmtrx.lef"
built     = "build/eco/views/dmtrx.lef"

[[rebuilt]]
committed = "eco/views/dmtrx_slow.lib"
built     = "build/eco/views/dmtrx_slow.lib"

[[rebuilt]]
committed = "eco/views/dmtrx_fast.lib"
built     = "build/eco/views/dmtrx_fast.lib"

[[rebuilt]]
committed = "eco/views/dmtrx_func.sdc"
built     = "build/eco/views/dmtrx_func.sdc"

[[rebuilt]]
committed = "eco/views/dmtrx_shift.sdc"
built     = "build/eco/views/dmtrx_shift.sdc"
