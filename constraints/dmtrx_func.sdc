# ----------------------------------------------------------------------------
# dmtrx_func.sdc : functional mode constraints of dmtrx
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: every clock mux selects its functional clock
set_case_analysis 0 [get_ports scan_mode]
# and the scan flops and clock gates are out of shift
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# A speed grade sets the clk_dsp and clk_afe periods through the environment
# (CLK_DSP_PERIOD_PS, CLK_AFE_PERIOD_PS). The defaults are the 1,125 MHz
# grade's.
set clk_dsp_period 888.889
set clk_afe_period 7111.112
if {[info exists ::env(CLK_DSP_PERIOD_PS)]} {
  set clk_dsp_period $::env(CLK_DSP_PERIOD_PS)
}
if {[info exists ::env(CLK_AFE_PERIOD_PS)]} {
  set clk_afe_period $::env(CLK_AFE_PERIOD_PS)
}

# clk_afe is clk_dsp divided by 8 outside the block with aligned edges, so
# both start at 0 and the gearbox crossing is timed single cycle with
# same-edge hold.
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
create_clock -name clk_afe -period $clk_afe_period [get_ports clk_afe]
create_clock -name clk_oam -period 6400            [get_ports clk_oam]
create_clock -name clk_reg -period 10000           [get_ports clk_reg]

# clk_afe's setup uncertainty is 3% of its period, rounded up to 0.1 ps
set afe_uncertainty [expr {ceil(0.03 * $clk_afe_period * 10.0) / 10.0}]

set_clock_uncertainty -setup 27               [get_clocks clk_dsp]
set_clock_uncertainty -setup $afe_uncertainty [get_clocks clk_afe]
set_clock_uncertainty -setup 192              [get_clocks clk_oam]
set_clock_uncertainty -setup 300              [get_clocks clk_reg]
set_clock_uncertainty -hold  8                [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, which serves both corners.
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# ADC interface (clk_afe, counted from the clock pin)
# ----------------------------------------------------------------------------
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_afe -max 3200 $adc_inputs
set_input_delay -clock clk_afe -min 0    $adc_inputs

# ----------------------------------------------------------------------------
# FEC interface (clk_dsp)
# ----------------------------------------------------------------------------
set fec_outputs [get_ports {fec_data[*] fec_valid fec_last}]
set outside [at_mean_arrival clk_dsp]
set_output_delay {*}$outside -max 360 $fec_outputs
set_output_delay {*}$outside -min 0   $fec_outputs

# ----------------------------------------------------------------------------
# OAM interface (clk_oam)
# ----------------------------------------------------------------------------
set oam_inputs  [get_ports oam_ready]
set oam_outputs [get_ports {oam_data[*] oam_valid oam_last}]
set outside [at_mean_arrival clk_oam]
set_input_delay  {*}$outside -max 3200 $oam_inputs
set_input_delay  {*}$outside -min 0    $oam_inputs
set_output_delay {*}$outside -max 3200 $oam_outputs
set_output_delay {*}$outside -min 0    $oam_outputs

# ----------------------------------------------------------------------------
# Register port (clk_reg)
# ----------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set outside [at_mean_arrival clk_reg]
set_input_delay  {*}$outside -max 5500 $reg_inputs
set_input_delay  {*}$outside -min 0    $reg_inputs
set_output_delay {*}$outside -max 5500 $reg_outputs
set_output_delay {*}$outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 12 are in clk_dsp and chains 13, 14 and 15 in clk_afe, clk_oam
# and clk_reg. In functional mode each scan port is held to a fifth of its
# chain's period, so that the chain ends stay near the north edge.
set scan_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_clocks [expr {$chain < 13 ? "clk_dsp" : [lindex {clk_afe clk_oam clk_reg} [expr {$chain - 13}]]}]
}
foreach clock {clk_dsp clk_afe clk_oam clk_reg} {
  set chains [lsearch -all $scan_clocks $clock]
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set scan_inputs  [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max $budget $scan_inputs
  set_input_delay  {*}$outside -min 0       $scan_inputs
  set_output_delay {*}$outside -max $budget $scan_outputs
  set_output_delay {*}$outside -min 0       $scan_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous crossings
# ----------------------------------------------------------------------------
# The register port and the OAM link cross through two-flop synchronizers,
# with held data and Gray pointers. Every path of a crossing is bounded to one
# period of its destination clock, clock latencies aside, so that held data
# settles before the synchronized control that qualifies it. The OAM FIFO
# write pointer has a tighter bound of its own. The read pointer steps at most
# once per clk_oam cycle and each toggle at most once per access or message,
# far apart compared with their bounds. Hold has no meaning between unrelated
# clocks and is cut on the same paths.

# register request toggle and held address and data into clk_dsp
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
# unrelated clocks, no hold
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]

# register acknowledge toggle and held read data into clk_reg
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
# unrelated clocks, no hold
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]

# OAM FIFO read pointer and accepted check word toggle into clk_dsp
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_oam] -to [get_clocks clk_dsp]
# unrelated clocks, no hold
set_false_path -hold -from [get_clocks clk_oam] -to [get_clocks clk_dsp]

# OAM FIFO words and out-of-reset flag into clk_oam
set_max_delay 6400 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_oam]
# unrelated clocks, no hold
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_oam]

# OAM FIFO write pointer into clk_oam. The pointer can step at every clk_dsp
# edge, so its bits are bounded to one clk_dsp period: their skew then stays
# below the time between two steps, and a clk_oam edge samples the old or the
# new pointer. The held words are read only behind it.
set_max_delay $clk_dsp_period -ignore_clock_latency \
  -from [get_cells {u_oam.u_write.write_gray*}] -to [get_cells {u_oam.u_write_gray_sync.meta_q*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset input is asserted asynchronously and released through a reset
# synchronizer in every domain that it resets. The path to each synchronizer
# is bounded to one period of that domain's clock and has no hold check,
# because the release is synchronized again.

# rst_dsp_n into the clk_dsp synchronizers
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_clocks clk_dsp]
# rst_dsp_n into the far side of the gearbox crossing
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_clocks clk_afe]
# rst_dsp_n into the far side of the OAM link
set_max_delay 6400 -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_clocks clk_oam]
# rst_dsp_n into the far side of the register port
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_dsp_n] -to [get_clocks clk_reg]
# asynchronous assertion, no hold
set_false_path -hold -from [get_ports rst_dsp_n]

# rst_afe_n into the clk_afe synchronizers
set_max_delay $clk_afe_period -ignore_clock_latency -from [get_ports rst_afe_n] -to [get_clocks clk_afe]
# rst_afe_n into the clk_dsp side of the gearbox crossing
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports rst_afe_n] -to [get_clocks clk_dsp]
# asynchronous assertion, no hold
set_false_path -hold -from [get_ports rst_afe_n]

# rst_oam_n into the clk_oam synchronizers
set_max_delay 6400 -ignore_clock_latency -from [get_ports rst_oam_n] -to [get_clocks clk_oam]
# rst_oam_n into the clk_dsp side of the OAM link
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports rst_oam_n] -to [get_clocks clk_dsp]
# asynchronous assertion, no hold
set_false_path -hold -from [get_ports rst_oam_n]

# rst_reg_n into the clk_reg synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
# rst_reg_n into the clk_dsp side of the register port
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_dsp]
# asynchronous assertion, no hold
set_false_path -hold -from [get_ports rst_reg_n]
