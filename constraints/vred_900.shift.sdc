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

# The port budgets count from the mean clock arrival at all of the block's registers, the
# tiles' among them (integration notes, Port timing). Where the tiles are read by their
# timing views, as in the layout and at sign-off, at_mean_arrival sees only the top's own
# registers, and its reference pin arrives later than the mean of all. core_offset is that
# lead in ps, the most over the corners loaded. It moves the two clk_core budgets on which
# the lead is optimistic, the least input delay and the greatest output delay; the other
# two are left as written, which errs to the safe side. Read flat, before the clock tree
# or with ideal clocks, the offset is 0. No tile register is on pclk.
#
# Each tile's registers of clk_core, and their mean clock insertion from the tile's clock
# pin against the slew at that pin (ps, ps) at each corner: the figures that
# make tile-clock-900 prints for the routed tile (flow/tile/clock_insertion.tcl).
set tile_registers 3122
set tile_insertion {
  slow    {0 185.94 10 189.47 20 193.12 30 197.05 40 200.96 60 207.81 80 214.62 100 219.51}
  typical {0 135.00 10 138.36 20 141.96 30 145.36 40 148.72 60 153.89 80 159.03 100 162.61}
  fast    {0 106.37 10 109.36 20 112.52 30 115.15 40 117.75 60 121.36 80 124.94 100 127.30}
}

# the rising edge's figure at a pin in one scene, midway between early and late
proc rise_figure {command pin scene pattern} {
  with_output_to_variable text [list {*}$command $scene -digits 6 $pin]
  if {![regexp "$pattern (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising figure at [get_full_name $pin] in scene $scene: $text"
  }
  expr {($early + $late) / 2.0}
}

proc tile_offset {clock words} {
  global tile_registers tile_insertion
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0 || ![llength [get_lib_cells -quiet */vred_tile]]} {
    return 0.0
  }
  set reference [lindex $words $at+1]
  set tiles [get_cells -filter "ref_name == vred_tile" *]
  set own 0
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni {vred_tile fakeregfile_128x64}} {
      incr own
    }
  }
  set scenes [sta::scenes]
  set offset 0.0
  foreach scene $scenes {
    if {[catch {$scene name} name]} {
      set name $scene
    }
    # a session of one unnamed corner names it in CORNER_ROLE (the layout's views) or
    # SIGNOFF_ROLE (sign-off)
    set role $name
    foreach variable {CORNER_ROLE SIGNOFF_ROLE} {
      if {![dict exists $tile_insertion $role] && [llength $scenes] == 1 && [info exists ::env($variable)]} {
        set role $::env($variable)
      }
    }
    if {![dict exists $tile_insertion $role]} {
      error "tile_offset: no tile insertion for the corner of scene $name"
    }
    set table [dict get $tile_insertion $role]
    set sum [expr {$own * [mean_clock_arrival $clock $name]}]
    foreach tile $tiles {
      set pin [get_pins [get_full_name $tile]/clk_core]
      set slew [rise_figure {report_slews -scenes} $pin $name {\^}]
      if {$slew > [lindex $table end-1]} {
        error "tile_offset: slew of [format %.1f $slew] ps at [get_full_name $pin] is past the table"
      }
      foreach {low low_insertion} [lrange $table 0 end-2] {high high_insertion} [lrange $table 2 end] {
        if {$slew <= $high} break
      }
      set insertion [expr {$low_insertion + ($slew - $low) * ($high_insertion - $low_insertion) / ($high - $low)}]
      set arrival [rise_figure {report_arrival -scene} $pin $name "\\($clock \\^\\) r"]
      set sum [expr {$sum + $tile_registers * ($arrival + $insertion)}]
    }
    set mean [expr {$sum / ($own + [llength $tiles] * $tile_registers)}]
    set lead [expr {[rise_figure {report_arrival -scene} $reference $name "\\($clock \\^\\) r"] - $mean}]
    puts [format "tile_offset: %s, scene %s: %d own registers, mean of all %.1f ps, reference %s leads it by %.1f ps" \
      $clock $name $own $mean [get_full_name $reference] $lead]
    set offset [expr {max($offset, $lead)}]
  }
  return $offset
}
set core_offset [tile_offset clk_core $core]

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
set_input_delay {*}$core -min [expr {0 - $core_offset}] $core_scan_inputs
set_output_delay {*}$core -max [expr {4000 + $core_offset}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 $apb_scan_input
set_input_delay {*}$apb -min 0 $apb_scan_input
set_output_delay {*}$apb -max 4000 $apb_scan_output
set_output_delay {*}$apb -min 0 $apb_scan_output

# operand intake
set op_inputs [get_ports {op_valid op_data[*] op_mask[*] op_tag[*] op_mode op_first op_last}]
set_input_delay {*}$core -max 450 $op_inputs
set_input_delay {*}$core -min [expr {0 - $core_offset}] $op_inputs
set_output_delay {*}$core -max [expr {450 + $core_offset}] [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# seed and result
set seed_inputs [get_ports {seed_valid seed_data[*] seed_tag[*] res_ready}]
set_input_delay {*}$core -max 500 $seed_inputs
set_input_delay {*}$core -min [expr {0 - $core_offset}] $seed_inputs
set result_outputs [get_ports {seed_ready res_valid res_data[*] res_flags[*] res_tag[*]}]
set_output_delay {*}$core -max [expr {500 + $core_offset}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# load-return pass-through
set load_inputs [get_ports {ld_in_data[*] ld_in_be[*] ld_in_valid}]
set_input_delay {*}$core -max 550 $load_inputs
set_input_delay {*}$core -min [expr {0 - $core_offset}] $load_inputs
set load_outputs [get_ports {ld_out_data[*] ld_out_be[*] ld_out_valid}]
set_output_delay {*}$core -max [expr {550 + $core_offset}] $load_outputs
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
