# Morwong-DMTRX receive DSP: limits of the specification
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
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 7.1112
uncertainty_ns = [0.008, 0.2134]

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

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_throughput_mbps"
min = 3700

[[goal]]
figure = "bench_latency_cycles"
max = 1250

# Outline at 53% starting utilization, fixed at RTL freeze
# (die 114.48 x 226.80 um, core 110.16 x 222.48 um)
[[goal]]
figure = "die_area_um2"
max = 25965
