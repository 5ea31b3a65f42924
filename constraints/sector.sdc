# CORE CLOCK
if {![info exists clk_period]} {
  set clk_period 8.333
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The flow's clock port gets no driving cell, because write_timing_model
# would add that cell's delay to every arc of the sector's timing views. The
# sign-off modes add it.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port but clk meets a register of the top in the band under the
# sectors. The broadcast runs up to 1.4 mm from the centre of that band and
# the windows up to 0.9 mm to the west or east merge registers. Buffered at
# the slow corner that is about 2.5 ns with clock to output and setup, so the
# top keeps 4.5 ns of the cycle. The sector keeps 3.8 ns less uncertainty,
# enough for its longest run of about 1.1 mm from band Y to the south pins.
# The strip streams reach the top's pins 3.3 ns into the cycle and get the
# same 4.5 ns, of which 1.2 ns is the top's wire from its pins to ours.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budget_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ne "rst_n"} {
    lappend budget_inputs $port
  }
}
set_input_delay {*}$outside -max 4.5 $budget_inputs
set_input_delay {*}$outside -min 0.3 $budget_inputs
set_output_delay {*}$outside -max 4.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
# The last stage of the top's pipelined reset tree stands beside each
# sector's rst_n pin and needs about 2 ns. The sector keeps the rest of the
# cycle to fan the reset out to its 3,000 flops over 1.6 mm.
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# SECTOR NUMBER
# The top ties each sector's sector_id to that sector's own constant, so no
# edge ever leaves these pins. Their paths keep two core periods as a
# bound, as the reset's assertion does, in place of the 4.5 ns port budget,
# and no hold check. Both end at register data pins only: from the ports
# alone they also reached the antenna diodes on these nets, whose number
# changes from build to build.
set sector_id_ends [all_registers -data_pins]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports sector_id*] -to $sector_id_ends
set_false_path -hold -from [get_ports sector_id*] -to $sector_id_ends
