# ----------------------------------------------------------------------------
# smg_shift.sdc  Scan shift mode constraints of smg_top
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports with one 20 MHz waveform.
create_clock -name core_clk -period 50.0 -waveform {0 25} [get_ports core_clk]
create_clock -name axi_clk  -period 50.0 -waveform {0 25} [get_ports axi_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode bypasses the reset synchronizers and selects the scan data input
# of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# scan data, north
# A chain belongs to one domain, which the stitching chooses, so the scan data
# ports carry both clocks.
set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_in*]
set_input_delay  {*}$axi_outside  -max 10.0 [get_ports scan_in*] -add_delay
set_input_delay  {*}$axi_outside  -min 0.0  [get_ports scan_in*] -add_delay
set_output_delay {*}$core_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0  [get_ports scan_out*]
set_output_delay {*}$axi_outside  -max 10.0 [get_ports scan_out*] -add_delay
set_output_delay {*}$axi_outside  -min 0.0  [get_ports scan_out*] -add_delay

# functional streams
set stream_inputs  [get_ports {chest_* bw_* band_*} -filter "direction == input"]
set stream_outputs [get_ports {chest_* bw_* band_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 2.0 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-Lite
set_input_delay  {*}$axi_outside -max 2.0 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$axi_outside -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 2.0 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# With test_mode high the reset pins reach every flop straight from the port
# and the tester holds them during shift. Each carries its own domain's clock
# so that no input is left without a delay, and the bound below replaces that
# budget on every path from the pin. It covers the buffered reset tree across
# the block.
# The delays name no reference pin, because the bound ignores clock latency
# and a reference pin would still add the tree's latency to the pin's arrival.
set_input_delay  -clock core_clk -max 2.0 [get_ports core_rst_n]
set_input_delay  -clock core_clk -min 0.0 [get_ports core_rst_n]
set_input_delay  -clock axi_clk  -max 2.0 [get_ports axi_rst_n]
set_input_delay  -clock axi_clk  -min 0.0 [get_ports axi_rst_n]

# Bound on the asynchronous reset pins, in place of the port budget. The
# test controller changes a reset pin only while both clocks are stopped and
# gives the next clock edge at least half a shift period after it (Pamba-SMG
# Integration Notes, section 3), so the bound is half the 50 ns period. It
# covers the reset tree that the functional synchronizers drive, which test
# mode feeds straight from the pin (run P12a: 11.3 ns at ss through that
# tree, against the 10 ns bound set before).
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# The tester changes a reset only while the clocks are stopped, so it has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
