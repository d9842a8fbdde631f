# Macro placement from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]
set core_ux [expr {double([$core xMax]) / $micron}]
set core_uy [expr {double([$core yMax]) / $micron}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Macros by instance name
set banks {}
set errpos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_wbuf\..*bank\D*(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {[regexp {u_errpos_ram\D*(\d+)} $name -> index]} {
    lappend errpos [list $index $inst]
  } elseif {[string match *u_synd_ram* $name]} {
    set synd_ram $inst
  } elseif {[string match *u_state_ram* $name]} {
    set state_ram $inst
  } else {
    utl::error FLW 920 "Macro $name has no place in the floorplan"
  }
}
if {[llength $banks] != 8 || [llength $errpos] != 2 || ![info exists synd_ram] || ![info exists state_ram]} {
  utl::error FLW 921 "Expected 8 banks, 2 error-position memories, a syndrome and a state memory"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set errpos [lmap entry [lsort -integer -index 0 $errpos] {lindex $entry 1}]

proc width {inst} {
  upvar micron micron
  return [expr {double([[$inst getMaster] getWidth]) / $micron}]
}
proc height {inst} {
  upvar micron micron
  return [expr {double([[$inst getMaster] getHeight]) / $micron}]
}

# Lower-left corner in microns; x goes down to the site grid so that channel
# rows line up, y is kept as given
proc place {inst x y orient} {
  upvar micron micron
  $inst setOrient $orient
  $inst setLocation [expr {int(floor($x / 0.054 + 1e-6)) * 54 * $micron / 1000}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
}

# Eight rows, so that the macro's M4 pins lie on the M4 tracks as at the core edges
proc on_rows {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

# Word buffer, east: two rows of four, flush with the north and south core
# edges. In each pair the MY bank's pins face east and the R0 bank's face west,
# across a shared channel that holds their read registers and hold buffers.
# Pairs stand back to back, and the eastmost back is on the core edge.
set bank_width [width [lindex $banks 0]]
set bank_height [height [lindex $banks 0]]
set pair_width [expr {2 * $bank_width + $channel}]
set east_x [expr {$core_ux - 2 * $pair_width - 2 * $halo}]
foreach row {0 1} y [list $core_ly [expr {$core_uy - $bank_height}]] {
  foreach pair {0 1} {
    set r0_x [expr {$core_ux - $bank_width - (1 - $pair) * ($pair_width + 2 * $halo)}]
    place [lindex $banks [expr {4 * $row + 2 * $pair}]] [expr {$r0_x - $channel - $bank_width}] $y MY
    place [lindex $banks [expr {4 * $row + 2 * $pair + 1}]] $r0_x $y R0
  }
}

# Error positions, between the bank rows under the western pair's R0 column,
# with their pins toward u_output nearer the east edge.
set middle [expr {($core_ly + $core_uy) / 2}]
set errpos_x [expr {$east_x + $bank_width + $channel}]
set errpos_height [height [lindex $errpos 0]]
place [lindex $errpos 0] $errpos_x [on_rows [expr {$middle - $halo - $errpos_height}]] MY
place [lindex $errpos 1] $errpos_x [on_rows [expr {$middle + $halo}]] MY

# Syndrome and state memories, west, in one column: the syndrome memory on the
# south edge below u_syndrome, the state memory on the north edge, pins east
# toward u_bm between them.
set west_width [expr {$east_x - $core_lx}]
set west_x [expr {$core_lx + 0.25 * $west_width}]
place $synd_ram $west_x $core_ly MY
place $state_ram $west_x [expr {$core_uy - [height $state_ram]}] MY

# The Chien region fills the centre between the west memories and the banks,
# above a corridor along the south edge. No macro may stand in it or within a
# channel's width of it; the check and the track-share record read it here.
set corridor 12.0
set chien_lx [expr {$west_x + [width $state_ram] + $channel}]
set chien_ux [expr {$east_x - $channel}]
set chien_ly [expr {$core_ly + $corridor}]
set chien_uy [expr {$core_uy - $corridor}]
odb::dbStringProperty_create $block chien_region [format "%.3f %.3f %.3f %.3f" $chien_lx $chien_ly $chien_ux $chien_uy]
odb::dbStringProperty_create $block south_corridor [format "%.3f %.3f %.3f %.3f" $chien_lx $core_ly $east_x [expr {$core_ly + $corridor}]]

utl::info FLW 922 [format "Macros placed: banks from x %.2f, Chien region %.2f %.2f %.2f %.2f" \
  $east_x $chien_lx $chien_ly $chien_ux $chien_uy]
