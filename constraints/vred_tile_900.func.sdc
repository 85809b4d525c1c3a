set_units -time ps -capacitance fF

# clk_core at 900 MHz
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan enable held low in functional use, and left free in the layout flow so that shift paths get hold repair
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads, without the driver when the tile's timing views are written,
# since write_timing_model would count it into every arc
if {![info exists ::tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# The port budgets stay in ps as at 800 MHz, since the wires and registers outside do not
# get faster. The inside of each path loses the 139 ps of the shorter period.
set outside [at_mean_arrival clk_core]

# ring, from the previous tile's ring_out registers
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$outside -max 600 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

# ring, to the next tile's hop register and the scheduler's capture register
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$outside -max 700 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# inject, from the scheduler's inject registers at the ring head
set inject_inputs [get_ports {inject_*}]
set_input_delay {*}$outside -max 350 $inject_inputs
set_input_delay {*}$outside -min 0 $inject_inputs

# feed, from the feeder's registers in the band
set feed_inputs [get_ports {feed_valid feed_lane0* feed_lane1* feed_mask* feed_check*}]
set_input_delay {*}$outside -max 450 $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs

# credit, to the feeder's credit counter
set_output_delay {*}$outside -max 500 [get_ports feed_credit]
set_output_delay {*}$outside -min 0 [get_ports feed_credit]

# reset, from the top's reset synchronizer
set_input_delay {*}$outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# scan ports, static in functional use
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
