# ----------------------------------------------------------------------------
# dmtrx.toml : sign-off configuration of the dmtrx block
# ----------------------------------------------------------------------------
include = ["signoff/dmtrx.limits.toml", "signoff/dmtrx_power.toml"]
design  = "design.json"
patience = 4

# clk_afe is clk_dsp divided by 8 outside the block, with aligned edges, so
# the gearbox crossing is timed as a synchronous path.
related_clocks = [["clk_afe", "clk_dsp"]]

# The routed database under judgement; an earlier one can be named while
# working (-D routed=9_route with --only).
[vars]
routed = "11_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$routed.odb"
gds   = "build/flow/11_final.gds"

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
# Planted faults
# ============================================================================
# Each fault breaks the input of one of the project's own checks in the copy,
# and its command runs that check alone on one thread. The build scripts pick
# the instance they damage from the copy's build, so a restitched chain file
# or a new netlist needs no change here.
[[fault]]
name    = "late_register"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/late_register.tcl"
command = "CHECK_MODE=func CHECK_CORNER=slow CHECK_OUT=build/scratch_faults/checks openroad -no_init -no_splash -threads 1 -exit scripts/check_clocks.tcl && grep -qx 'CLOCK CHECK PASS' build/scratch_faults/checks/clocks_func_slow.txt"
says    = "clk_dsp skew"
needs   = ["build/flow/11_final.odb", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name    = "sram_flavour_cell"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/sram_flavour_cell.tcl"
command = "CHECK_OUT=build/scratch_faults/checks openroad -no_init -no_splash -threads 1 -exit scripts/check_cells.tcl && grep -qx 'CELL CHECK PASS' build/scratch_faults/checks/cells.txt"
says    = "of no known Vt flavour"
needs   = ["build/flow/11_final.odb", "build/flow/2_scan.odb"]

[[fault]]
name    = "broken_scan_hop"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/broken_scan_hop.tcl"
command = "CHECK_OUT=build/scratch_faults/checks scripts/check_scan.sh"
says    = "scan_out never repeats scan_in"
needs   = ["build/flow/11_final.odb", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name    = "unreset_ack"
patch   = "tests/faults/unreset_ack.patch"
command = "scripts/check_reset.sh build/scratch_faults/reset"
says    = "unknown clk_reg output"
release = true

[[fault]]
name    = "macro_off_table"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/macro_off_table.tcl"
command = "mkdir -p build/scratch_faults && openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl | tee build/scratch_faults/floorplan.log && grep -q '^floorplan check passed' build/scratch_faults/floorplan.log"
says    = "macro group tables breaks its rule"
needs   = ["build/flow/5_place.odb"]

# ============================================================================
# Hand-off views
# ============================================================================
# The committed text views equal the ones that make handoff has just built
# from the final database, Liberty figures within 1%.
[[rebuilt]]
committed = "views/dmtrx.lef"
built     = "build/handoff/dmtrx.lef"

[[rebuilt]]
committed = "views/dmtrx_slow.lib"
built     = "build/handoff/dmtrx_slow.lib"

[[rebuilt]]
committed = "views/dmtrx_fast.lib"
built     = "build/handoff/dmtrx_fast.lib"

[[rebuilt]]
committed = "views/dmtrx_func.sdc"
built     = "build/handoff/dmtrx_func.sdc"

[[rebuilt]]
committed = "views/dmtrx_shift.sdc"
built     = "build/handoff/dmtrx_shift.sdc"
