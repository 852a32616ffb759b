# cfw_top memory BIST constraints

# Clocks
create_clock -name core_clk -period 853.333 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -setup 300 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk tck}]

# Hold scan off in BIST; the BIST command is a register of the top, so BIST paths are timed as in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Scan ports, idle in BIST
set_input_delay {*}$core -max 425 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 425 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Drop the at-speed setup check of scan_out. It follows a lockup latch that opens on the falling
# edge, and the tester strobes it only while shifting at 100 MHz. Its hold check stays.
set_false_path -setup -to [get_ports scan_out*]
# Collect the scan data inputs of each clock's registers. The synthesized netlist has none, since
# its flops become scan flops after floorplan, so each command below acts only where they exist.
foreach clock {core_clk ring_clk tck} {
  set scan_data($clock) [get_pins -quiet -of_objects [all_registers -clock $clock -cells] -filter "lib_pin_name == SI"]
}
# Drop the setup check of the scan data inputs within each clock: the SI pins of the top's scan
# flops and the slices' scan_in pins. scan_en is held at 0 above and reaches every SE pin of both
# levels through buffers alone (make scan-enable), so no flop selects SI in BIST. The
# library's SI setup arcs are conditioned on SE, but each has an unconditioned twin that case
# analysis leaves on. Crossings into SI keep their bounds below, and the hold checks stay.
if {[llength $scan_data(core_clk)]} { set_false_path -setup -from [get_clocks core_clk] -to $scan_data(core_clk) }
# As above, for the ring clock.
if {[llength $scan_data(ring_clk)]} { set_false_path -setup -from [get_clocks ring_clk] -to $scan_data(ring_clk) }
# As above, for tck.
if {[llength $scan_data(tck)]} { set_false_path -setup -from [get_clocks tck] -to $scan_data(tck) }
# Find the slices' scan_in pins that their views time against the core clock
set core_scan_inputs {}
foreach pin [get_pins u_slice*/scan_in*] {
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {[llength [get_timing_edges -from [get_pins $slice/core_clk] -to $pin]]} { lappend core_scan_inputs $pin }
}
# As above, for those pins of the slices. Crossings into the others keep their bounds.
if {[llength $core_scan_inputs]} { set_false_path -setup -from [get_clocks core_clk] -to $core_scan_inputs }
# Bound every path into the scan data inputs by the shift period, which keeps the scan hops that
# cross clocks timed. They end only at inputs that no flop selects here, and shift mode times them
# at that period.
if {[llength $scan_data(core_clk)]} { set_max_delay 10000 -ignore_clock_latency -to $scan_data(core_clk) }
# As above, for the ring clock's flops.
if {[llength $scan_data(ring_clk)]} { set_max_delay 10000 -ignore_clock_latency -to $scan_data(ring_clk) }
# As above, for the flops of tck.
if {[llength $scan_data(tck)]} { set_max_delay 10000 -ignore_clock_latency -to $scan_data(tck) }
# As above, for the slices' scan_in pins.
set_max_delay 10000 -ignore_clock_latency -to [get_pins u_slice*/scan_in*]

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

# Resets are asserted asynchronously and reach only the reset synchronizers of the top and the slices here, so each is bounded by one period of its domain.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# As above, for the ring domain.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# Each slice synchronizes the resets itself, so the paths end at its reset pins, bounded alike.
set_max_delay 853.333 -ignore_clock_latency -to [get_pins u_slice*/core_rst_n]
set_max_delay 4000 -ignore_clock_latency -to [get_pins u_slice*/ring_rst_n]
# The test reset clears the TAP and the BIST command asynchronously, bounded by one tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# The three clocks are asynchronous. The groups keep the crossings' paths, so that the bounds below time them.
set_clock_groups -asynchronous -allow_paths -group core_clk -group ring_clk -group tck
# Every crossing passes a synchronizer, so each is bounded by the faster clock's period with no hold check.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {ring_clk tck}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {ring_clk tck}]
# As above, into the core clock.
set_max_delay 853.333 -ignore_clock_latency -from [get_clocks {ring_clk tck}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {ring_clk tck}] -to [get_clocks core_clk]
# As above, between the ring clock and tck.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tck]
# As above, from tck into the ring clock.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
