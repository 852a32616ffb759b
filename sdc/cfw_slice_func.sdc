# cfw_slice functional constraints

# Clocks
create_clock -name core_clk -period 853.333 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan off in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Scan ports, idle in functional use
set_input_delay {*}$core -max 426.7 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 426.7 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Drop the at-speed setup check of scan_out. It follows a lockup latch that opens on the falling
# edge, and the tester strobes it only while shifting at 100 MHz. Its hold check stays.
set_false_path -setup -to [get_ports scan_out*]
# Bound the paths from scan_in by the shift period in place of the core period. scan_en is held
# at 0 above, it reaches every SE pin through buffers alone and no scan cell selects SI while SE
# is 0 (make scan-proof), so scan_in reaches no register in functional use, and shift mode times it at
# that period. A bound rather than a false path keeps the crossing into the ring clock's first
# chain flops bounded (a false path left it unbounded in run signoff-05). The hold check stays.
# The flow's constraints, from which the timing views are written, keep the core period, so that
# the views hold the arc that the top times in shift.
if {![info exists ::cfw_flow_constraints]} { set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*] }

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Resets are asserted asynchronously and reach only the reset synchronizers here, so each is bounded by one period of its domain.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# As above, for the ring domain.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The top ties slice_id off, so it never changes. It feeds both clock domains, so it is bounded like a crossing, by one core period, with no hold check.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

# The core and ring clocks are asynchronous. The groups keep the crossings' paths, so that the bounds below time them.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ring_clk
# Every crossing passes a synchronizer, so it is bounded by one core period with no hold check.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above, from the ring clock into the core clock.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
