# Memory clocks onto the register tree
# Each macro gets a buffer of its own, fed from the net above its partner's
# leaf buffer. Its clock pin is as heavy as a dozen flops, and on a shared leaf
# it made that leaf's registers the latest in the tree.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name partners} $::macro_clock_partners {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach partner $partners {
    set clock_pin [[$block findInst $partner] findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$clock_pin getNet]]
    }
  }
  set leaf [lindex $nearest 1]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  if {[[$leaf_driver getMaster] getName] ne [$clock_buffer getName]} {
    $pin connect $leaf
    utl::info FLW 952 "Macro $name joined to [$leaf getName], driven by [$leaf_driver getName]"
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_[string map {. _} $name]"]
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "Macro $name gets [$buffer getName] beside [$leaf_driver getName], on [$feed getName]"
}
detailed_placement

# Constraints again, with the tree built
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold at the slow and fast corners together
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min

# Clock nets at double width and spacing
create_ndr -name clock_double -spacing {*2} -width {*2}
assign_ndr -ndr clock_double -all_clocks
