# cfw_slice scan shift constraints

# Clocks, driven in phase by the tester and timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Test mode on, shift enable timed as an input
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have a typical view only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads of the top's cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# MAC ports, north edge
set mac_inputs [get_ports {mac_rx_* mac_tx_tready}]
set mac_outputs [get_ports {mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast mac_tx_tvalid}]
set_input_delay {*}$core -max 360 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 360 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Local traffic, time of day and BIST, south edge
set south_inputs [get_ports {local_ul_tdata* local_ul_tkeep* local_ul_tlast local_ul_tdest* local_ul_tuser* local_ul_tvalid local_dl_tready tod* timebase* bist_run bist_start}]
set south_outputs [get_ports {local_ul_tready local_dl_tdata* local_dl_tkeep* local_dl_tlast local_dl_tuser* local_dl_tvalid bist_done bist_fail*}]
set_input_delay {*}$core -max 426.7 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 426.7 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Shift enable, half the shift period each side
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan data leaves every segment through a lockup latch that opens on the falling edge, so a link
# between two segments has half a shift period, split evenly between its two ends
set_input_delay {*}$core -max 7500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# In test mode the resets bypass their synchronizers and reach every register of their domain. The tester holds them through each shift, so each is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The top ties slice_id off, so it never changes. It feeds both clock domains, so it is bounded like a crossing, by one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
