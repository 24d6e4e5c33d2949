# smg: the specification's limits for the system-matrix generator (one flat level)
kind = "block"
kit = "sky130hd"
cells = 200000                   # twice the corrected estimate of 100,000 cells: a ceiling, not a size
# The first synthesis at the fewest Gram lanes (2) gave 100,516 cells against
# the 40,000-cell estimate; the estimate had left out the 16 x 16 complex
# multipliers and the Gram copies, so the planned size was corrected.

[limits]
ir_drop_pct = 3                  # static drop per rail, each SRAM taken as 3 mW

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[routing]
top_layer = "met4"               # signals on met1 to met4
top_supply_layer = "met5"        # grid on met4 and met5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.764               # 85 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 23.528               # 42.5 MHz, exactly twice the core period
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.35]

# ports
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "chest_*"                 # adjacent channel estimator
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "bw_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "band_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 11.8]           # on the 23.5 ns AXI4-Lite period
output_ns = [0.0, 11.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_gram_lanes"
min = 2
max = 4

[[goal]]
figure = "full_update_excess_cycles"
value = "bench_full_update_cycles - (1100 + 8100 / bench_gram_lanes)"
max = 0

[[goal]]
figure = "beam_update_excess_cycles"
value = "bench_beam_update_cycles - (180 + 960 / bench_gram_lanes)"
max = 0

# outline, fixed at RTL freeze: 46% starting utilization, about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 6480000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45
