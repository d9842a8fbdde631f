# Eastern word-buffer banks before routing

# The detailed router could not reach pins of the two R0 banks at the east
# core edge (DRT-0255). Their pin edge lay 1.04 um inside one of its 3.99 um
# workers, while the western R0 banks' lies 3.45 um inside and routes. The
# eastern R0 banks move west by the difference, into their own halo. Their M4
# supply stripes stay under the same M5 straps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set worker [expr {round(3.99 * $micron)}]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]

set r0_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_wbuf.* [$inst getName]] && [$inst getOrient] eq "R0"} {
    lappend r0_banks [list [lindex [$inst getLocation] 0] $inst]
  }
}
set r0_banks [lsort -integer -index 0 $r0_banks]
set west_x [lindex $r0_banks 0 0]
foreach entry $r0_banks {
  lassign $entry x inst
  set shift [expr {($x - $west_x) % $worker}]
  if {$shift == 0} {
    continue
  }
  if {$shift >= $halo} {
    utl::error FLW 960 "Bank [$inst getName] would move [expr {double($shift) / $micron}] um, past its halo"
  }
  set y [lindex [$inst getLocation] 1]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
  $inst setPlacementStatus FIRM
  utl::info FLW 961 [format "Bank %s moved %.3f um west" [$inst getName] [expr {double($shift) / $micron}]]
}
check_placement
