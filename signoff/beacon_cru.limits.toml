kind = "block"
kit = "asap7"

# Twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power: 3 mW on clk_h, 2 mW on clk_q
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_32x46 = 3.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeram_256x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.0489]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.008, 0.0977]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 1.30]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.63]
output_ns = [0.0, 1.63]

# THROUGHPUT AND LOOP LATENCY, in clk_q cycles
[[goal]]
figure = "bench_update_cycles"
max = 128

[[goal]]
figure = "bench_loop_latency_cycles"
max = 400

# OUTLINE, frozen at RTL freeze: die 421.578 x 93.69 um, 4.5:1
[[goal]]
figure = "die_area_um2"
max = 39498
