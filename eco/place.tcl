# Legalize the patch's new cells with every other cell held in place

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PATCH_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# New cells and the first places that the patch gave them
set first_places {}
set file [open $::env(ECO_NEW_CELLS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name x y
  dict set first_places $name [list $x $y]
}
close $file

set new_cells {}
set old_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $first_places $name]} {
    lappend new_cells $inst
  } else {
    dict set old_places $name [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
  }
}
utl::info FLW 980 "Patch: [llength $new_cells] new cells to legalize"

foreach inst [$block getInsts] {
  if {![dict exists $first_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
# Every new cell keeps free sites beside it, for pin access among the wires
# that the local route holds
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] \
  -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name] && [lindex [dict get $old_places $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Only new cells may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name]} {
    if {[lindex [dict get $old_places $name] 0] ne [$inst getLocation]} {
      incr moved
      utl::warn FLW 982 "Cell $name moved"
    }
  }
}
if {$moved > 0} {
  utl::error FLW 983 "$moved cells of the old layout moved in legalization"
}

global_connect

# Legalization distance of the new cells from their first places
set total 0
set worst 0
foreach inst $new_cells {
  lassign [dict get $first_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
utl::info FLW 984 [format "Patch: legalization moved %d new cells by %.2f um on average, %.2f um at most" \
  [llength $new_cells] [expr {$total / 1000.0 / max(1, [llength $new_cells])}] [expr {$worst / 1000.0}]]

estimate_parasitics -placement
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_db $::env(ECO_PLACE_DB)
