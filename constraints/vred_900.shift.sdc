# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# The chains shift with the reset synchronizers bypassed, so both test controls
# are held high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port electrical
set_load 5 [all_outputs]
# The driver is left out when timing views are written, since
# write_timing_model would count it into every arc.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own arcs carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# scan chains
# Chains 0 to 38 shift on clk_core and chain 39 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set apb_scan_input [get_ports {scan_in[39]}]
set apb_scan_output [get_ports {scan_out[39]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 $apb_scan_input
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -max 4000 $apb_scan_output
set_output_delay {*}$apb -min 0 $apb_scan_output

# operand intake
set op_inputs [get_ports {op_valid op_data[*] op_mask[*] op_tag[*] op_mode op_first op_last}]
set_input_delay {*}$core -max 450 $op_inputs
set_input_delay {*}$core -min 0 $op_inputs
set_output_delay {*}$core -max 450 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# seed and result
set seed_inputs [get_ports {seed_valid seed_data[*] seed_tag[*] res_ready}]
set_input_delay {*}$core -max 500 $seed_inputs
set_input_delay {*}$core -min 0 $seed_inputs
set result_outputs [get_ports {seed_ready res_valid res_data[*] res_flags[*] res_tag[*]}]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# load-return pass-through
set load_inputs [get_ports {ld_in_data[*] ld_in_be[*] ld_in_valid}]
set_input_delay {*}$core -max 550 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set load_outputs [get_ports {ld_out_data[*] ld_out_be[*] ld_out_valid}]
set_output_delay {*}$core -max 550 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# With scan_mode set, both reset ports drive the synchronous resets of their whole
# domain through the synchronizer bypass. The tester holds them steady during shift,
# so they are held to one shift period and get no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_apb_n]

# clock domain crossings
# The synchronizer paths between the domains carry no shift data, since every chain
# stays in one domain. They keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
