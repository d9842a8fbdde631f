# ECO route repair: the detailed router over the whole routed database, every
# net a regular net, after eco_route.tcl has routed the listed nets against
# held wires
#
# The router does not hold every rule against the held wires, which are
# special wires for it: on the word refresh patch the held-net route counted
# 0 violations, and its own checker then found 75 (corner spacing and end of
# line on M2 to M5) and one M5 short, each between a routed net and a held
# wire, once all nets were regular again. The held wires also carry no
# non-default rule for the router, so the clock nets' double spacing on M4 to
# M7 is not kept against them.
#
# Two modes:
# - ECO_REPAIR_CLEAR unset or 0: the router runs on the result as it stands.
#   On the 503-cell patch it found 473 markers, 474 in the next iteration
#   with the wire length unchanged, and stopped in the third on DRT-1231.
# - ECO_REPAIR_CLEAR=1: the wires of the listed nets (every net that the
#   held-net route routed) are destroyed first, and their guides kept, so
#   the router routes them again against every other wire as a regular wire,
#   with every rule, non-default ones included. When the router stops on
#   DRT-1231 (a pin without an access point), the wire of that pin's net is
#   destroyed as well and the route starts again from the input, in a session
#   of its own, up to ECO_REPAIR_SESSIONS times.
# - ECO_REPAIR_CLEAR=all: every signal wire is destroyed and every guide
#   kept: a full detailed route of the patched placement.
#
# The stage lists the other nets whose shapes changed, with their wire length,
# and fails on any violation left, on an added or removed net, and on a listed
# net that it leaves without a wire.
#
# ECO_REPAIR_IN        routed database without fillers (eco_route.tcl's output)
# ECO_REPAIR_OUT       repaired database; work files go in a folder beside it,
#                      among them routed_nets.txt, the nets that either step routed
# ECO_REPAIR_NETS      nets that the held-net route routed (its routed_nets.txt)
# ECO_REPAIR_CLEAR     0, 1 or all (above; 0 when unset)
# ECO_REPAIR_SESSIONS  router sessions in clear mode (3)
# ECO_ROUTE_THREADS    router threads (else NUM_CORES, else 4)
# ECO_REPAIR_END_ITER  last detailed-routing iteration (16)

source [file join [file dirname [file normalize [info script]]] eco_names.tcl]

foreach name {ECO_REPAIR_IN ECO_REPAIR_OUT ECO_REPAIR_NETS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 990 "ECO route repair: $name is not set"
  }
}
if {![info exists ::env(ECO_ROUTE_THREADS)]} {
  set ::env(ECO_ROUTE_THREADS) [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
}
set clear [expr {[info exists ::env(ECO_REPAIR_CLEAR)] ? $::env(ECO_REPAIR_CLEAR) : "0"}]
if {$clear ni {0 1 all}} {
  utl::error FLW 990 "ECO route repair: ECO_REPAIR_CLEAR is '$clear', not 0, 1 or all"
}
set sessions [expr {[info exists ::env(ECO_REPAIR_SESSIONS)] ? $::env(ECO_REPAIR_SESSIONS) : 3}]
set end_iteration [expr {[info exists ::env(ECO_REPAIR_END_ITER)] ? $::env(ECO_REPAIR_END_ITER) : 16}]
set work [file rootname $::env(ECO_REPAIR_OUT)]_eco_repair

# One router session (this script again, with ECO_REPAIR_SESSION set): read the
# input, destroy the wires named in clear_N.txt (or every signal wire), route,
# and write result_N.txt: 'done VIOLATIONS' or 'access NET PIN'
if {[info exists ::env(ECO_REPAIR_SESSION)]} {
  set session $::env(ECO_REPAIR_SESSION)
  set_thread_count $::env(ECO_ROUTE_THREADS)
  read_db $::env(ECO_REPAIR_IN)
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      utl::error FLW 990 "ECO route repair: fillers in $::env(ECO_REPAIR_IN), remove them first"
    }
  }
  set destroyed 0
  if {$clear eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  } elseif {$clear eq "1"} {
    foreach name [read_names $work/clear_$session.txt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 990 "ECO route repair: no net $name"
      }
      if {[$net isSpecial]} {
        utl::error FLW 990 "ECO route repair: $name is a supply net"
      }
      if {[$net getGuides] eq ""} {
        utl::error FLW 990 "ECO route repair: $name has no route guide"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  utl::info FLW 995 "ECO route repair: session $session, $destroyed wires destroyed"
  if {[catch {detailed_route -output_drc $work/drc_$session.rpt -droute_end_iter $end_iteration -verbose 1} message]} {
    if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 991 "ECO route repair: DRT-1231 on $pin, whose net is not found"
      }
      write_names $work/result_$session.txt [list "access [[$iterm getNet] getName] $pin"]
      exit
    }
    error $message
  }
  write_db $work/repaired_$session.odb
  write_names $work/result_$session.txt [list "done [detailed_route_num_drvs]"]
  exit
}

file mkdir $work
set helper [file join [file dirname [file normalize [info script]]] eco_route_shapes.py]
set python [list [info nameofexecutable] -python -no_init -no_splash -exit $helper]
set start [clock milliseconds]
exec {*}$python dump $::env(ECO_REPAIR_IN) $work/before.tsv

set listed [read_names $::env(ECO_REPAIR_NETS)]
set added {}
set session 0
set violations -1
while {1} {
  incr session
  if {$session > $sessions} {
    utl::error FLW 991 "ECO route repair: still DRT-1231 after $sessions sessions, nets cleared: $added"
  }
  write_names $work/clear_$session.txt [concat $listed $added]
  set ::env(ECO_REPAIR_SESSION) $session
  set log $work/session_$session.log
  file delete -force $work/result_$session.txt
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]] >& $log} message]} {
    # DRT-1231 raised inside the router's threads ends the session without the
    # script's catch: the pin is then read from the log
    set text [exec cat $log]
    if {![regexp {DRT-1231\]? Pin (\S+) does not have access point} $text -> pin]} {
      puts [exec tail -20 $log]
      utl::error FLW 991 "ECO route repair: session $session failed ($log)"
    }
    if {[info commands ord::get_db_block] eq "" || [catch {ord::get_db_block} block] || $block eq "NULL"} {
      read_db $::env(ECO_REPAIR_IN)
    }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 991 "ECO route repair: DRT-1231 on $pin, whose net is not found"
    }
    write_names $work/result_$session.txt [list "access [[$iterm getNet] getName] $pin"]
  }
  unset ::env(ECO_REPAIR_SESSION)
  if {![file exists $work/result_$session.txt]} {
    utl::error FLW 991 "ECO route repair: session $session wrote no result ($log)"
  }
  set result [split [string trim [exec cat $work/result_$session.txt]]]
  if {[lindex $result 0] eq "done"} {
    set violations [lindex $result 1]
    break
  }
  if {$clear eq "0"} {
    utl::error FLW 991 "ECO route repair: DRT-1231 on [lindex $result 2] with ECO_REPAIR_CLEAR=0"
  }
  utl::warn FLW 996 "ECO route repair: session $session stopped with DRT-1231 on [lindex $result 2]; net [lindex $result 1] is cleared too"
  lappend added [lindex $result 1]
}
set route_time [expr {([clock milliseconds] - $start) / 1000.0}]
if {$violations != 0} {
  utl::error FLW 991 "ECO route repair: $violations routing violations left ($work/drc_$session.rpt)"
}

exec {*}$python dump $work/repaired_$session.odb $work/after.tsv
set status [catch {exec {*}$python compare $work/before.tsv $work/after.tsv $work/clear_$session.txt \
  $work/other_nets.txt} comparison]
puts $comparison
if {$status} {
  utl::error FLW 992 "ECO route repair: a net was added or removed, or left without a wire"
}
set other [read_names $work/other_nets.txt]
# every net whose wire the two ECO route steps wrote, for the disturbance report;
# with every wire destroyed, every signal net
if {$clear eq "all"} {
  set every {}
  foreach line [split [string trim [exec cat $work/after.tsv]] "\n"] {
    lappend every [lindex [split $line "\t"] 0]
  }
  write_names $work/routed_nets.txt $every
  utl::info FLW 993 [format "ECO route repair (clear all): 0 violations, every signal wire (%d nets) routed again from its guide, %d nets outside the held-net route's list with other shapes, %.0f s" \
    [llength $every] [llength $other] $route_time]
  file copy -force $work/repaired_$session.odb $::env(ECO_REPAIR_OUT)
  exit
}
write_names $work/routed_nets.txt [lsort -unique [concat $listed $added $other]]
file copy -force $work/repaired_$session.odb $::env(ECO_REPAIR_OUT)
utl::info FLW 993 [format "ECO route repair (clear %s): 0 violations, %d nets cleared (%d after DRT-1231), %d other nets routed again, %.0f s, %d sessions" \
  $clear [expr {[llength $listed] + [llength $added]}] [llength $added] [llength $other] $route_time $session]
