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

# Stray registers
# The tree builder can hang a register on a leaf whose other sinks lie far
# away: one clk_ch register, placed beside core logic by the west edge, sat
# 111 um from its leaf buffer and had 88 ps of clock slew at TT, against 60.
# A register more than 40 um from its leaf buffer moves to the nearest leaf
# below the same clock gate or port. Where no such leaf is near, it gets a
# buffer of its own beside it, fed from the net above its leaf buffer.
proc clock_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  return [clock_source [[$inst findITerm A] getNet]]
}
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set micron [$block getDbUnitsPerMicron]
set stray_limit [expr {40 * $micron}]
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    lappend leaves [list $net [clock_source $net] [$driver getInst] $registers]
  }
}
set moved 0
set buffered 0
foreach leaf $leaves {
  lassign $leaf net source leaf_buffer registers
  lassign [centre $leaf_buffer] leaf_x leaf_y
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [centre $register] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $stray_limit} {
      continue
    }
    set best ""
    foreach other $leaves {
      lassign $other other_net other_source other_buffer
      if {$other_source ne $source || $other_net eq $net} {
        continue
      }
      lassign [centre $other_buffer] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $other_distance < [lindex $best 0]} {
        set best [list $other_distance $other_net]
      }
    }
    $iterm disconnect
    if {$best ne "" && [lindex $best 0] <= $stray_limit} {
      $iterm connect [lindex $best 1]
      incr moved
      set target "[[lindex $best 1] getName] at [format %.1f [expr {double([lindex $best 0]) / $micron}]] um"
    } else {
      set name [string map {. _ \\ {} [ _ ] _ $ _} [$register getName]]
      set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_stray_$name"]
      set stray_net [odb::dbNet_create $block "clknet_stray_$name"]
      $stray_net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      [$buffer findITerm Y] connect $stray_net
      $iterm connect $stray_net
      set box [$register getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr buffered
      set target "its own buffer [$buffer getName]"
    }
    utl::info FLW 953 [format "Register %s, %.1f um from %s, moved to %s" \
      [$register getName] [expr {double($distance) / $micron}] [$net getName] $target]
  }
}
utl::info FLW 954 "Stray registers: $moved moved to a nearer leaf, $buffered given a buffer"
if {$buffered} {
  detailed_placement
}

# Constraints again, with the tree built
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# From here on clock wires are estimated with the resistance and capacitance
# per micron that a routed tree of this flow gave (cts.mk). With M5's own
# figures the estimate reads such a tree about 30 ps slow on average.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Tree balance
# The tree builder leaves the core sinks between about 260 and 320 ps at SS.
# A clock gate whose registers come latest is hung one level higher, and a
# leaf whose registers come earliest gets a buffer stage of its own. The
# neighbours balance their trees to 350 ps, and a port register clocked
# earlier than theirs loses hold at their inputs and setup at ours, so the
# whole core tree is then raised by a stage at its root and the core port
# registers' leaves get stages of their own, each while every sink stays
# under its ceiling. All figures are at SS, midway between the early and the
# late arrival, which is the reference that the port budgets count from,
# except the port registers' ceiling. The late arrival runs 7 to 8% above the
# midway, and the port registers are the latest sinks, so their ceiling is
# put on the late arrival, 3.8 ps under the 367.8 ps that the latest late
# arrival must not pass.
set gate_limit 280e-12
set leaf_floor 258e-12
set root_ceiling 336e-12
set port_floor 340e-12
set port_late_ceiling 364e-12
set stage_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# A port stage starts in the fastest buffer, SLVT, so that a stage is the
# smallest step the balance can take; LVT and weaker sizes then slow it
set port_stage_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set root_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# With the slow and fast corners loaded, the fast corner's early arrival must
# not mix into the midway, so only the slow scene's paths count
set ::balance_scene [expr {"slow" in [sta::get_scenes] ? "slow" : [lindex [sta::get_scenes] 0]}]

proc clock_arrival {pin_name clock {kind midway}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set bounds {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop" [$path tag] -> scene] && $scene eq $::balance_scene} {
        set time [expr {[$path arrival] - $edge}]
        if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
          set best $time
        }
      }
    }
    $paths finish
    if {$best eq ""} {
      return ""
    }
    lappend bounds $best
  }
  if {$kind eq "late"} {
    return [lindex $bounds 1]
  }
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# Register and macro clock pins below a clock net
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set sinks [concat $sinks [clock_sinks_below [$output getNet]]]
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer between a net and some of its sinks, placed at their centre
proc add_stage {block master net pins label} {
  set buffer [odb::dbInst_create $block $master "clkbuf_$label"]
  set stage [odb::dbNet_create $block "clknet_$label"]
  $stage setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stage
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $stage
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net names keep the escapes of their brackets, and a backslash left in a new
# net's name breaks the SPEF that the ECO step reads back
proc label_of {name} {
  return [string map {. _ [ _ ] _ $ _ / _ \\ {}} $name]
}

# Late gates one level up
estimate_parasitics -placement
sta::worst_slack_cmd max
set lifted 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set latest 0
  foreach sink [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    set arrival [clock_arrival [pin_name $sink] clk_core]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest <= $gate_limit} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  incr lifted
  utl::info FLW 962 "Clock gate [$gate getName] ([format %.1f [expr {$latest * 1e12}]] ps) moved above [$driver getName]"
}

# Registers behind a port: those that drive an output, or take an input,
# through logic only
proc port_registers {block port direction} {
  set wanted [expr {$direction eq "out" ? "OUTPUT" : "INPUT"}]
  set found {}
  set seen {}
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $wanted} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $inst]} {
        if {[$iterm getSigType] ne "CLOCK"} {
          dict set found [$inst getName] 1
        }
      } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      } elseif {$direction eq "out"} {
        foreach term [$inst getITerms] {
          if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
            lappend stack [$term getNet]
          }
        }
      } else {
        foreach term [$inst getITerms] {
          if {[$term getIoType] eq "OUTPUT"} {
            lappend stack [$term getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The core port registers, written for the clock check at the end of the flow.
# The scan chains' first and last flops count too: sign-off holds every
# register on a port path within 30 ps of their mean.
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^(out_data|out_valid|out_last|stat_data|stat_valid|scan_out\[[0-7]\])} $port]} {
    set direction out
  } elseif {[regexp {^(out_ready|stat_ready|scan_in\[[0-7]\])$} $port]} {
    set direction in
  } else {
    continue
  }
  foreach name [port_registers $block $port $direction] {
    dict set port_registers $name 1
  }
}
set file [open $::env(RESULTS_DIR)/port_registers.txt w]
puts $file "# core port registers of bch_decoder, written by flow/scripts/clock_repair.tcl"
puts $file [join [lsort [dict keys $port_registers]] "\n"]
close $file
utl::info FLW 960 "[dict size $port_registers] core port registers"

# Clock arrival at every core register and macro clock pin, by instance
proc core_arrivals {block {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set pin [$inst findITerm CLK]
    } elseif {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
    } else {
      continue
    }
    set arrival [clock_arrival [pin_name $pin] clk_core]
    if {$arrival ne ""} {
      dict set arrivals [$inst getName] [list $pin $arrival]
    }
  }
  return $arrivals
}

proc latest_other {arrivals port_registers} {
  set latest 0
  dict for {name entry} $arrivals {
    if {![dict exists $port_registers $name] && [lindex $entry 1] > $latest} {
      set latest [lindex $entry 1]
    }
  }
  return $latest
}

proc remove_stage {buffer net pins} {
  set stage [[$buffer findITerm Y] getNet]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $stage
}

# Early leaves one stage later
set arrivals [core_arrivals $block]
set leaves {}
dict for {name entry} $arrivals {
  lassign $entry pin arrival
  if {[is_register [$pin getInst]] && ![dict exists $port_registers $name]} {
    dict lappend leaves [[$pin getNet] getName] $entry
  }
}
set delayed 0
dict for {net_name members} $leaves {
  set total 0
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
  }
  if {$total / [llength $members] >= $leaf_floor} {
    continue
  }
  set pins {}
  foreach member $members {
    lappend pins [lindex $member 0]
  }
  add_stage $block $stage_buffer [$block findNet $net_name] $pins "[label_of $net_name]_late"
  incr delayed
}
utl::info FLW 963 "Tree balance: $lifted clock gates lifted, $delayed early leaves delayed"
detailed_placement

# Whole core tree later
# Each round puts one stage between the clock port and the tree, and tries
# the buffers from the fastest to the slowest, keeping the slowest one that
# leaves every other core sink under root_ceiling. The stage stands at the
# port, so that the port's own drive sees one short wire.
set clock_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2 * $micron)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 2 * $micron)}]
for {set round 1} {$round <= 3} {incr round} {
  set latest [latest_other [core_arrivals $block] $port_registers]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
  }
  set buffer [add_stage $block [[ord::get_db] findMaster [lindex $root_buffers 0]] $clock_net $loads "clk_core_root$round"]
  $buffer setLocation $root_x $root_y
  set kept ""
  estimate_parasitics -placement
  foreach master_name $root_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    set raised [latest_other [core_arrivals $block 0] $port_registers]
    if {$raised > $root_ceiling} {
      break
    }
    set kept [list $master_name $raised]
  }
  if {$kept eq ""} {
    remove_stage $buffer $clock_net $loads
    utl::info FLW 965 [format "Core root, round %d: no stage fits, latest other sink %.1f ps" $round [expr {$latest * 1e12}]]
    break
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $kept 0]]
  utl::info FLW 965 [format "Core root, round %d: %s, latest other sink %.1f to %.1f ps" $round [lindex $kept 0] \
    [expr {$latest * 1e12}] [expr {[lindex $kept 1] * 1e12}]]
}
detailed_placement

# Port registers, one stage a round
# A leaf group gets a stage while its mean is under port_floor; a stage that
# takes a register of the group past port_late_ceiling is taken out again,
# and that group is left as it is.
set finished {}
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [core_arrivals $block]
  set groups {}
  foreach name [dict keys $port_registers] {
    set pin [lindex [dict get $arrivals $name] 0]
    dict lappend groups [[$pin getNet] getName] [dict get $arrivals $name]
  }
  set stages {}
  dict for {net_name members} $groups {
    set total 0
    set pins {}
    foreach member $members {
      set total [expr {$total + [lindex $member 1]}]
      lappend pins [lindex $member 0]
    }
    if {$total / [llength $members] >= $port_floor || [dict exists $finished $net_name]} {
      continue
    }
    set net [$block findNet $net_name]
    set buffer [add_stage $block $port_stage_buffer $net $pins "[label_of $net_name]_port$round"]
    lappend stages [list $buffer $net $pins]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set removed 0
  foreach stage $stages {
    lassign $stage buffer net pins
    foreach pin $pins {
      set late [clock_arrival [pin_name $pin] clk_core late]
      if {$late > $port_late_ceiling} {
        utl::info FLW 967 [format "Port stage %s taken out: %s at %.1f ps late" [$buffer getName] \
          [pin_name $pin] [expr {$late * 1e12}]]
        remove_stage $buffer $net $pins
        dict set finished [$net getName] 1
        incr removed
        break
      }
    }
  }
  set added [expr {[llength $stages] - $removed}]
  utl::info FLW 961 "Port registers, round $round: [dict size $groups] leaf groups, $added buffered, $removed taken out again"
  if {!$added} {
    break
  }
  detailed_placement
}

# Port registers, fine steps
# A whole stage moves a group by 30 to 40 ps at SS. A group still under
# port_floor whose leaf has a stage of ours tries that buffer in every size
# of the ladder, SLVT and LVT, and keeps the one that puts the group's mean
# latest while every register's late arrival stays under port_late_ceiling.
# The ladder is not in delay order across the two flavours, so every size is
# tried. The nets on a swapped buffer are not estimated again inside this
# loop (nor in the root rounds), so these readings can come out a few ps
# early; the closing lines below estimate every net again before they report.
set ladder {}
foreach flavour {SL L} {
  foreach size {x12 x10 x8 x6f x5 x4 x3 x2} {
    lappend ladder "BUF${size}_ASAP7_75t_$flavour"
  }
}
set arrivals [core_arrivals $block]
set groups {}
foreach name [dict keys $port_registers] {
  set pin [lindex [dict get $arrivals $name] 0]
  dict lappend groups [[$pin getNet] getName] [dict get $arrivals $name]
}
set resized 0
dict for {net_name members} $groups {
  set total 0
  set pins {}
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
    lappend pins [pin_name [lindex $member 0]]
  }
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  if {$total / [llength $members] >= $port_floor || ![string match *_port* [$driver getName]]} {
    continue
  }
  set original [[$driver getMaster] getName]
  set best ""
  foreach master_name $ladder {
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    sta::worst_slack_cmd max
    set sum 0
    set latest 0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin clk_core]}]
      set latest [expr {max($latest, [clock_arrival $pin clk_core late])}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {$latest <= $port_late_ceiling && ($best eq "" || $mean > [lindex $best 1])} {
      set best [list $master_name $mean $latest]
    }
  }
  if {$best eq ""} {
    set best [list $original [expr {$total / [llength $members]}] 0]
  }
  lassign $best kept mean latest
  $driver swapMaster [[ord::get_db] findMaster $kept]
  if {$kept ne $original} {
    incr resized
  }
  utl::info FLW 969 [format "Port group %s: %s in %s, mean %.1f ps, latest late arrival %.1f ps" $net_name \
    [$driver getName] $kept [expr {$mean * 1e12}] [expr {$latest * 1e12}]]
}
utl::info FLW 961 "Port registers, fine steps: [dict size $groups] leaf groups, $resized stage buffers resized"

set total 0
set arrivals [core_arrivals $block]
foreach name [dict keys $port_registers] {
  set total [expr {$total + [lindex [dict get $arrivals $name] 1]}]
}
set latest_late 0
foreach name [dict keys $port_registers] {
  set latest_late [expr {max($latest_late, [clock_arrival [pin_name [lindex [dict get $arrivals $name] 0]] clk_core late])}]
}
utl::info FLW 966 [format "Core port registers: mean %.1f ps, latest late arrival %.1f ps, latest other sink %.1f ps" \
  [expr {$total / [dict size $port_registers] * 1e12}] [expr {$latest_late * 1e12}] \
  [expr {[latest_other $arrivals $port_registers] * 1e12}]]
estimate_parasitics -placement

# Setup and hold at the slow and fast corners together
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
sta::worst_slack_cmd max
set total 0
set latest_late 0
foreach name [dict keys $port_registers] {
  set pin "$name/CLK"
  set total [expr {$total + [clock_arrival $pin clk_core]}]
  set latest_late [expr {max($latest_late, [clock_arrival $pin clk_core late])}]
}
utl::info FLW 968 [format "Core port registers after repair: mean %.1f ps, latest late arrival %.1f ps" \
  [expr {$total / [dict size $port_registers] * 1e12}] [expr {$latest_late * 1e12}]]

report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min

# Clock trunk at double spacing
# The rule goes on M4 to M7 of the nets that drive no register or macro, and
# it keeps the default width. Every routing layer of the kit takes only
# rectangles, so a wider wire that meets a via or a pin stub breaks the rule:
# at double width on the leaves' M2 and M3 that was about twenty thousand
# violations, and on the trunk's M4 and M5 still 30 after the router's 64
# iterations.
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_register $inst] || [[$inst getMaster] isBlock])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 964 "Clock trunk rule on $trunk_nets nets"
