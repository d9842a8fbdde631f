# Scan chain stitching by location

set block [ord::get_db_block]
set core_chains 8

# Scan flops by clock domain
set channel_names {}
foreach cell [all_registers -cells -clock [get_clocks clk_ch]] {
  dict set channel_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_names {}
foreach cell [all_registers -cells -clock [get_clocks clk_core]] {
  dict set core_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set channel_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set in_channel [dict exists $channel_names $name]
  set in_core [dict exists $core_names $name]
  if {$in_channel == $in_core} {
    utl::error FLW 940 "Scan flop $name is clocked by [expr {$in_core ? {both clocks} : {no clock}}]"
  }
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  if {$in_channel} {
    lappend channel_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Stripes of equal count from west to east; in each, up the west half and down
# the east half, so that a chain starts and ends near the south edge
proc stripes {flops count} {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  set first 0
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set size [expr {$total / $count + ($stripe < $total % $count ? 1 : 0)}]
    set members [lrange $flops $first [expr {$first + $size - 1}]]
    set half [expr {$size / 2}]
    set west [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend chains [lmap entry [concat $west $east] {lindex $entry 2}]
    incr first $size
  }
  return $chains
}

# The net that a port reaches, past the buffer that the flow puts on it
proc port_net {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc output_net {iterm} {
  upvar block block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell and port buffers that held a scan output low in the RTL
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 942 "Scan output held by $master [$inst getName]"
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# The flow buffers ports before the chains exist, so an unread scan input and
# every scan output get their buffer here, beside the pin.
proc port_buffer {bterm input output} {
  upvar block block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "scan_port_buffer_[incr ::scan_port_buffers]"
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}
set ::scan_port_buffers 0

proc stitch {cells scan_in scan_out} {
  upvar block block
  set previous [port_net $scan_in]
  set bterm [$block findBTerm $scan_in]
  if {$previous eq [$bterm getNet]} {
    set previous [odb::dbNet_create $block "scan_port_net_$::scan_port_buffers"]
    port_buffer $bterm [$bterm getNet] $previous
  }
  foreach inst $cells {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  set bterm [$block findBTerm $scan_out]
  set held [$bterm getNet]
  $bterm disconnect
  set port [odb::dbNet_create $block "scan_port_net_$::scan_port_buffers"]
  $bterm connect $port
  port_buffer $bterm $previous $port
  remove_dead_driver $held
}

# Eight core chains and one channel chain; chains never cross domains
set chains {}
set index 0
foreach cells [stripes $core_flops $core_chains] {
  lappend chains [list "core$index" clk_core "scan_in\[$index\]" "scan_out\[$index\]" $cells]
  incr index
}
lappend chains [list channel clk_ch "scan_in\[$core_chains\]" "scan_out\[$core_chains\]" [lindex [stripes $channel_flops 1] 0]]

foreach chain $chains {
  lassign $chain name clock scan_in scan_out cells
  if {![llength $cells]} {
    utl::error FLW 943 "Scan chain $name is empty"
  }
  stitch $cells $scan_in $scan_out
  utl::info FLW 944 "Scan chain $name: [llength $cells] flops from $scan_in to $scan_out"
}

# Scan enable tree
# scan_en has a 500 ps budget in functional mode and reaches every scan flop
# and clock gate. Left to repair_design it became a chain of 16 buffers
# (1.5 ns), so it gets a tree here: a buffer drives at most 32 pins, and each
# buffer above drives up to eight groups cut at the median of their longer side.
set ::enable_block $block
set ::enable_leaf [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::enable_branch [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::enable_count 0

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc extent {points index} {
  set values [lmap point $points {lindex $point $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc split_groups {points count} {
  set groups [list $points]
  while {[llength $groups] < $count} {
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set largest [lindex $groups 0]
    set index [expr {[extent $largest 0] >= [extent $largest 1] ? 0 : 1}]
    set largest [lsort -integer -index $index $largest]
    set half [expr {[llength $largest] / 2}]
    set groups [lreplace $groups 0 0 [lrange $largest 0 [expr {$half - 1}]] [lrange $largest $half end]]
  }
  return $groups
}

# Each point is {x y input}; the result is the point of the buffer that drives them
proc enable_tree {points} {
  global enable_block enable_leaf enable_branch enable_count
  set master $enable_leaf
  if {[llength $points] > 32} {
    set count [expr {min(8, ([llength $points] + 31) / 32)}]
    set points [lmap group [split_groups $points $count] {enable_tree $group}]
    set master $enable_branch
  }
  lassign [centroid $points] x y
  # Verilog keeps nets and instances in one name space, so the two names differ
  set buffer [odb::dbInst_create $enable_block $master "scan_en_buffer_$enable_count"]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $enable_block "scan_en_tree_$enable_count"]
  incr enable_count
  [$buffer findITerm Y] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

set enable [port_net scan_en]
set sinks {}
foreach iterm [$enable getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
foreach chain $chains {
  foreach inst [lindex $chain 4] {
    lappend sinks [$inst findITerm SE]
  }
}
set points {}
foreach iterm $sinks {
  $iterm disconnect
  set box [[$iterm getInst] getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
[lindex [enable_tree $points] 2] connect $enable
utl::info FLW 945 "Scan enable: [llength $sinks] pins under $::enable_count buffers"

# Chain order for the scan shift simulation. SDFH has only QN, so every
# stage inverts what it passes on.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set records {}
foreach chain $chains {
  lassign $chain name clock scan_in scan_out cells
  set names [join [lmap inst $cells {json_string [$inst getName]}] ",\n      "]
  lappend records "    {\"name\": [json_string $name], \"clock\": \"$clock\", \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out], \"inverting\": true,\n     \"cells\": \[\n      $names\]}"
}
set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "{\"chains\": \[\n[join $records ",\n"]\n\]}"
close $file
