# CLOCKS
if {![info exists clk_period]} {
  set clk_period 8.333
}
if {![info exists ring_clk_period]} {
  set ring_clk_period 100.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The register bridge crosses them with a
# four-phase handshake through two-flop synchronisers and holds address and
# data while the request is up, so every crossing path is bounded to one
# core period, skew of the two trees left out.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the two asynchronous clocks has no fixed phase to check; the
# synchronisers' first stages take the metastability instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asserted without regard to either clock. Their
# release is timed from the synchronisers and the reset leaf flops, so the
# paths from the ports only carry the assertion, through the leaf flops'
# clear arcs to every register. Two core periods bound them. The paths end
# at registers and at the sectors' reset pins: from the ports alone they
# also reached the antenna diodes on the reset nets, whose number changes
# from build to build.
set reset_ends [concat [all_registers -async_pins] [all_registers -data_pins] [get_pins u_sector*/rst_n]]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_ends

# The removal check of an asynchronous assertion has no edge to refer to.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_ends

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# STRIP STREAMS
set_input_delay {*}$core 3.3 [get_ports {s*_strip_data* s*_strip_valid s*_strip_first}]

# CLUSTERS
set_input_delay {*}$core 4.2 [get_ports {clu_data* clu_valid* clu_first clu_bx* clu_bcr}]

# RESULTS
set_output_delay {*}$core 3.7 [get_ports {res_data* res_valid*}]

# REGISTER RING
set_input_delay {*}$ring [expr {0.4 * $ring_clk_period}] [get_ports ring_di]
set_output_delay {*}$ring [expr {0.4 * $ring_clk_period}] [get_ports ring_do]

# RESET PORTS
# The reset ports take their domain's clock with no delay, so that the
# bound above alone limits them.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# TEST PORTS
# The tester drives and samples scan and test ports a quarter period from
# the clock edge. Chains 0 to 34 shift on clk and chain 35 on ring_clk.
set test_delay [expr {0.25 * $clk_period}]
set ring_test_delay [expr {0.25 * $ring_clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core $test_delay [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core $test_delay $core_scan_out
set_input_delay {*}$ring $ring_test_delay [get_ports {scan_in[35]}]
set_output_delay {*}$ring $ring_test_delay [get_ports {scan_out[35]}]
