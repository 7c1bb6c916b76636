# Interfaces of jpf, common to every mode. The mode's file creates the clocks
# and sets core_period and host_period (ps) before it sources this one.

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Storage interface, core_clk
set storage_inputs [get_ports {in_valid in_kind[*] in_data[*]}]
set_input_delay {*}$core_outside -max 380 $storage_inputs
set_input_delay {*}$core_outside -min 0 $storage_inputs
set_output_delay {*}$core_outside -max 380 [get_ports in_credit]
set_output_delay {*}$core_outside -min 0 [get_ports in_credit]

# Host interface, host_clk
set host_outputs [get_ports {out_valid out_kind[*] out_data[*] out_count[*] out_end[*] out_match[*]}]
set_output_delay {*}$host_outside -max 625 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs
set_input_delay {*}$host_outside -max 625 [get_ports out_credit]
set_input_delay {*}$host_outside -min 0 [get_ports out_credit]

# Scan ports
# Chain 11 is stitched in host_clk and chains 0 to 10 in core_clk. The tester
# takes a quarter of the period on each side.
set core_scan_in [get_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_in[%d]} $i}]]
set core_scan_out [get_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_out[%d]} $i}]]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max [expr {0.25 * $host_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$host_outside -max [expr {0.25 * $host_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[11]}]

# Test controls
# scan_en and test_mode reach registers of both clocks, so each gets a delay
# from both. They are constant in the sign-off modes and timed in the flow.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$host_outside -max [expr {0.25 * $host_period}] $test_controls -add_delay
set_input_delay {*}$host_outside -min 0 $test_controls -add_delay

# Resets
# core_rst_n and host_rst_n are asserted asynchronously and released through a
# jpf_reset_sync in their own clock, so they have no input delay. core_rst_n
# also clears the units' reset copies (jpf_reset_copy) across the die. One
# period of the port's clock bounds each release instead.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# Released through host_clk's jpf_reset_sync, bounded by one host period.
set_max_delay -ignore_clock_latency $host_period -from [get_ports host_rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports host_rst_n]

# Clock crossing
# Every path between the two clocks starts in the egress FIFO (u_egress_fifo,
# Gray pointers and the entries they guard) or in a reset synchronizer whose
# reset is carried into the other domain. Each is bounded by one period of its
# launching clock, which keeps the Gray pointer bits within one code of each
# other and lets written entries settle before their pointer is seen.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks host_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Read pointer back to core_clk, bounded by one host period.
set_max_delay -ignore_clock_latency $host_period -from [get_clocks host_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
