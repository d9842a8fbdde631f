# Pin sides

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
lassign [[odb::dbStringProperty_find $block south_corridor] getValue] corridor_lx - corridor_ux -
set core_lx [expr {double([[$block getCoreArea] xMin]) / $micron}]

proc ports {args} {
  upvar block block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 930 "No port matches $args"
  }
  return $names
}

proc span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Channel stream and its clock and reset, middle of the west edge
set_io_pin_constraint -pin_names [ports ch_* clk_ch rst_ch_n] \
  -region [span left [expr {$middle - 15}] [expr {$middle + 15}]]

# Corrected data and status, middle of the east edge between the bank rows
set_io_pin_constraint -pin_names [ports out_* stat_*] \
  -region [span right [expr {$middle - 20}] [expr {$middle + 20}]]

# Core clock and reset where the south corridor meets the bank rows
set_io_pin_constraint -pin_names [ports clk_core rst_core_n] \
  -region [span bottom [expr {$corridor_ux - 4}] [expr {$corridor_ux + 4}]]

# Scan, south edge west of the corridor
set_io_pin_constraint -pin_names [ports scan_*] \
  -region [span bottom [expr {$core_lx + 5}] [expr {$corridor_lx - 5}]]
