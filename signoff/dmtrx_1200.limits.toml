# Morwong-DMTRX receive DSP, 1,200 MHz grade: limits of the specification
# The targets of dmtrx.limits.toml with clk_dsp at 1.2 GHz and clk_afe at
# its eighth; the other clocks, the port budgets and the outline stand.
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Each SRAM is counted at 2.5 mW for power and static drop
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 2.5
macro_mw.fakeram7_256x32 = 2.5

# Clocks by mode
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = "clk_oam"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets by interface
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]
against = "pin"

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "oam_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the sustained workload: 1,792 bits every
# 544 cycles of 0.8333 ns, the 3,700 Mb/s of the base grade scaled by 1.2/1.125
[[goal]]
figure = "bench_throughput_mbps"
min = 3947

[[goal]]
figure = "bench_latency_cycles"
max = 1250

# The outline of the base grade (die 114.48 x 226.80 um)
[[goal]]
figure = "die_area_um2"
max = 25965
