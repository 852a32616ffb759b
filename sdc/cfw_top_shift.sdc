# cfw_top scan shift constraints

# Clocks, driven in phase by the tester and timed together
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ring_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk tck}]

# Test mode on, shift enable timed as an input
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads of the chip's neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set test [at_mean_arrival tck]

# MAC ports, north edge
set mac_inputs [get_ports {mac_rx_* mac_tx_tready*}]
set mac_outputs [get_ports {mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast* mac_tx_tvalid*}]
set_input_delay {*}$core -max 340 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 340 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Local traffic, south centre
set local_inputs [get_ports {local_ul_tdata* local_ul_tkeep* local_ul_tlast local_ul_tdest* local_ul_tuser* local_ul_tvalid local_dl_tready}]
set local_outputs [get_ports {local_ul_tready local_dl_tdata* local_dl_tkeep* local_dl_tlast local_dl_tdest* local_dl_tuser* local_dl_tvalid}]
set_input_delay {*}$core -max 425 $local_inputs
set_input_delay {*}$core -min 0 $local_inputs
set_output_delay {*}$core -max 425 $local_outputs
set_output_delay {*}$core -min 0 $local_outputs

# Sample bus, in on the west and out on the east
set_input_delay {*}$core -max 385 [get_ports sample_in*]
set_input_delay {*}$core -min 0 [get_ports sample_in*]
set_output_delay {*}$core -max 385 [get_ports sample_out*]
set_output_delay {*}$core -min 0 [get_ports sample_out*]

# Scan inputs and shift enable, a quarter of the shift period. The TAP's falling-edge registers,
# first on their chains, take both half a period after the edge that launches them, so half the
# period outside left them nothing.
set_input_delay {*}$core -max 2500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
# The lockup latch that closes each chain opens on the falling edge, so scan_out gets half a
# shift period
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# APB port of the register ring, southwest
set apb_inputs [get_ports {ring_psel ring_penable ring_pwrite ring_paddr* ring_pwdata*}]
set apb_outputs [get_ports {ring_prdata* ring_pready ring_pslverr}]
set_input_delay {*}$ring -max 1800 $apb_inputs
set_input_delay {*}$ring -min 0 $apb_inputs
set_output_delay {*}$ring -max 1800 $apb_outputs
set_output_delay {*}$ring -min 0 $apb_outputs

# JTAG, southwest; tdo leaves on the falling edge of tck
set_input_delay {*}$test -max 3000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 3000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# In test mode the resets bypass their synchronizers and reach every register of their domain. The tester holds them through each shift, so each is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# Each slice synchronizes the resets itself, so the paths end at its reset pins, bounded alike.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_slice*/core_rst_n u_slice*/ring_rst_n}]
# The test reset clears the TAP and the BIST command asynchronously, bounded by one tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Collect the data inputs of each clock's scan flops. The synthesized netlist has none, since its
# flops become scan flops after floorplan, so each command below acts only where they exist.
foreach clock {core_clk ring_clk tck} {
  set scan_cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects [all_registers -clock $clock -cells] -filter "lib_pin_name == SI"]]
  set shift_data($clock) [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == D"]
}
# Bound the functional crossings into the scan flops' D pins by the shift period, with no hold
# check. scan_en is high at every shift edge and reaches every SE pin of both levels through
# buffers alone (make scan-enable), so no scan flop takes its D input while shifting. The tester
# drives the clocks in phase and the tck tree is far shorter than the core tree, so these hops
# would otherwise take hold buffers for paths that never capture.
if {[llength $shift_data(core_clk)]} { set_max_delay 10000 -ignore_clock_latency -from [get_clocks {ring_clk tck}] -to $shift_data(core_clk) }
# As above, with no hold check into the core clock's flops.
if {[llength $shift_data(core_clk)]} { set_false_path -hold -from [get_clocks {ring_clk tck}] -to $shift_data(core_clk) }
# As above, from the core clock into the ring clock's flops.
if {[llength $shift_data(ring_clk)]} { set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $shift_data(ring_clk) }
# As above, with no hold check into the ring clock's flops.
if {[llength $shift_data(ring_clk)]} { set_false_path -hold -from [get_clocks core_clk] -to $shift_data(ring_clk) }
# As above, from the core clock into the flops of tck.
if {[llength $shift_data(tck)]} { set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $shift_data(tck) }
# As above, with no hold check into the flops of tck.
if {[llength $shift_data(tck)]} { set_false_path -hold -from [get_clocks core_clk] -to $shift_data(tck) }
