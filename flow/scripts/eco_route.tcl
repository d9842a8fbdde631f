# Local ECO route: only the listed nets are routed, every other wire stays

# Each routing round runs in a session of its own, this script again with
# ECO_ROUTE_ROUND set: nets released between two detailed_route calls of
# one session stopped the router with DRT-0218, even on their own guides.

source [file join [file dirname [file normalize [info script]]] eco_names.tcl]

if {[info exists ::env(NUM_CORES)] && ![info exists ::env(ECO_ROUTE_THREADS)]} {
  set ::env(ECO_ROUTE_THREADS) $::env(NUM_CORES)
}
if {![info exists ::env(ECO_ROUTE_THREADS)]} {
  set ::env(ECO_ROUTE_THREADS) 4
}
set work [file rootname $::env(ECO_ROUTE_OUT)]_eco_route

if {![info exists ::env(ECO_ROUTE_ROUND)]} {
  set start [clock milliseconds]
  file mkdir $work
  set helper [file join [file dirname [file normalize [info script]]] eco_route_wires.py]
  set python [list [info nameofexecutable] -python -no_init -no_splash -exit $helper]
  set listed [read_names $::env(ECO_ROUTE_NETS)]
  if {$listed eq ""} {
    utl::error FLW 980 "ECO route: no net listed in $::env(ECO_ROUTE_NETS)"
  }
  exec {*}$python dump $::env(ECO_ROUTE_IN) $work/before.tsv

  # A held wire on M1 or M2 over a new cell leaves its pins no access. With
  # ECO_ROUTE_CELLS naming the new cells, such nets are released from the
  # start: the 229 cells of the word refresh patch had 396 of them, and
  # without that the first round stood at 133 violations after 16 iterations.
  set routed $listed
  if {[info exists ::env(ECO_ROUTE_CELLS)]} {
    exec {*}$python over $::env(ECO_ROUTE_IN) $::env(ECO_ROUTE_CELLS) $::env(ECO_ROUTE_NETS) $work/over_cells.txt
    set over [read_names $work/over_cells.txt]
    utl::info FLW 987 "ECO route: [llength $over] held nets run over the new cells and are released"
    lappend routed {*}$over
  }

  # Rounds
  # A held wire can still run over a new cell's pins and leave it no access.
  # The held nets that the router names in the violations left are then
  # released, and the next round routes them with the listed nets.
  for {set round 1} {$round <= 3} {incr round} {
    write_names $work/nets_$round.txt $routed
    set ::env(ECO_ROUTE_ROUND) $round
    set log $work/round_$round.log
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]] >& $log} message]} {
      puts [exec tail -20 $log]
      utl::error FLW 983 "ECO route: round $round failed ($log)"
    }
    lassign [split [string trim [exec cat $work/result_$round.txt]] "\n"] violations blockers
    utl::info FLW 985 "ECO route: round $round, [llength $routed] nets routed, $violations violations"
    if {$violations == 0 || $blockers eq ""} {
      break
    }
    utl::warn FLW 986 "ECO route: [llength $blockers] held nets block the route and are released: $blockers"
    lappend routed {*}$blockers
  }
  unset ::env(ECO_ROUTE_ROUND)
  if {$round > 3} {
    set round 3
  }
  set route_time [expr {([clock milliseconds] - $start) / 1000.0}]
  if {$violations > 0} {
    # With ECO_ROUTE_REPAIR=1 the result goes on to eco_route_repair.tcl, which
    # routes with every net regular and fails on any violation that it leaves
    if {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR) eq "1"} {
      utl::warn FLW 988 "ECO route: $violations routing violations left ($work/drc_$round.rpt), for the repair stage"
    } else {
      utl::error FLW 983 "ECO route: $violations routing violations left ($work/drc_$round.rpt)"
    }
  }

  # Proof by comparison
  file copy -force $work/routed_$round.odb $::env(ECO_ROUTE_OUT)
  write_names $work/routed_nets.txt $routed
  exec {*}$python dump $::env(ECO_ROUTE_OUT) $work/after.tsv
  set compare_status [catch {exec {*}$python compare $work/before.tsv $work/after.tsv \
    $work/routed_nets.txt} comparison]
  puts $comparison
  utl::info FLW 982 [format "ECO route: %d nets routed (%d listed, %d released), %d violations, %.0f s" \
    [llength $routed] [llength $listed] [expr {[llength $routed] - [llength $listed]}] $violations $route_time]
  if {$compare_status} {
    file delete $::env(ECO_ROUTE_OUT)
    utl::error FLW 984 "ECO route: wires outside the routed nets changed, or a routed net is open"
  }
  exit
}

# One round
set round $::env(ECO_ROUTE_ROUND)
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set routed [dict create]
foreach name [read_names $work/nets_$round.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "ECO route: no net $name"
  }
  if {[$net isSpecial]} {
    utl::error FLW 980 "ECO route: $name is a supply net"
  }
  dict set routed $name $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 980 "ECO route: fillers in $::env(ECO_ROUTE_IN), remove them first"
  }
}

# Held nets as fixed shapes
# The router routes every regular net that it reads from scratch, wired or
# not, so each held net becomes a special net for the round: its wire is set
# aside and its shapes are copied as special wires. Its guides are set
# aside too (the router reads those of special nets, DRT-0218), and its
# pins are disconnected, since the router's access-point update crashed on
# pins of special nets.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set hold_start [clock milliseconds]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special $guides $iterms]
}
utl::info FLW 981 [format "ECO route: %d nets held as fixed shapes in %.0f s" [llength $held] \
  [expr {([clock milliseconds] - $hold_start) / 1000.0}]]

# Routed nets afresh
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 16}]
global_route -allow_congestion -verbose
detailed_route -output_drc $work/drc_$round.rpt -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]

# Held wires back
foreach entry $held {
  lassign $entry net wire special guides iterms
  odb::dbSWire_destroy $special
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach guide_entry $guides {
    lassign $guide_entry layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Blockers: held nets named in the violations left
set blockers {}
if {$violations > 0} {
  set file [open $work/drc_$round.rpt]
  foreach line [split [read $file] "\n"] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {![dict exists $routed $name] && [$block findNet $name] ne "NULL" && $name ni $blockers} {
        lappend blockers $name
      }
    }
  }
  close $file
}
write_db $work/routed_$round.odb
set file [open $work/result_$round.txt w]
puts $file $violations
puts $file $blockers
close $file
