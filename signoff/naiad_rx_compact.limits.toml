# Naiad-RX sign-off limits, compact outline

kind = "block"
kit = "asap7"

# Synthesized size: sign-off allows size_ratio times this, so the ceiling is 100,000 cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0
size_ratio = 1.0

# Seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Crossings between clk and pclk
[timing]
max_delay_ns = 1.25

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sample bus from the converter front end
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Soft bits to the FEC decoder
[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SNR reports to the MAC
[[timing.port]]
name = "snr_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macro power for the static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# One 272-sample symbol per 544 cycles, sustained
[[goal]]
figure = "bench_symbol_cycles"
max = 544

# RLS update interval, scaled to 16 kernels
[[goal]]
figure = "rls_update_cycles_at_16_kernels"
value = "bench_rls_update_cycles * 256.0 / (bench_kernels * bench_kernels)"
max = 320

# Compact outline: 226.80 x 113.40 um, 2:1, from 65% starting utilization on release 1.2's synthesis (16,216 um2 of
# cells and macros), rounded up to whole row pairs
[[goal]]
figure = "die_area_um2"
min = 25719.0
max = 25720.0
