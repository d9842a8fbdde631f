# Clock tree set-up

# Clock wires are planned on M5, not on the platform's average layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Memory clocks are taken off the tree while it is built. Left on, the tree
# builder puts the twelve macros on a tree of their own, clocked well ahead of
# the registers. Each macro is joined later to the leaf net of a register that
# shares its clock, which is the wrapper's read-data register.
set ::macro_clock_partners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set partners {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend partners [[$iterm getInst] getName]
    }
  }
  if {![llength $partners]} {
    utl::error FLW 950 "Macro [$inst getName] shares its clock net [$net getName] with no register"
  }
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set own [lsearch -all -inline -glob $partners "$wrapper*"]
  if {[llength $own]} {
    set partners $own
  }
  dict set ::macro_clock_partners [$inst getName] $partners
  $pin disconnect
  utl::info FLW 951 "Macro [$inst getName] taken off [$net getName], [llength $partners] registers share it"
}

# Clock gates with many registers are cloned, one clone for each group of
# registers that lie together. On a single gate the Chien unit's 1,375 flops
# and the BM unit's 1,289 hung five buffer levels below the gate, and the tree
# builder padded every other branch to that depth, which set the insertion
# delay at SS (runs/2026-12-20-clock-tree.rst). Each group is found by halving
# the gate's registers along the longer side of their bounding box until a
# group holds at most max_gate_sinks; its gate goes to the group's centre.
# The clones share the gate's clock, enable and test enable, so every register
# sees the same gated clock as before.
set max_gate_sinks 250

proc sink_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [sink_groups [lrange $sorted $half end] $limit]]
}

set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  if {[llength $sinks] <= $max_gate_sinks} {
    continue
  }
  set groups [sink_groups $sinks $max_gate_sinks]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {($sum_y / [llength $group]) / $site_height * $site_height}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 953 "Clock gate [$gate getName]: [llength $sinks] registers in [llength $groups] groups, one gate each"
}
detailed_placement
