# ECO route repair: the detailed router over the whole routed database, every
# net a regular net, after eco_route.tcl has routed the listed nets against
# held wires
#
# The router does not hold every rule against the held wires, which are
# special wires for it: on the word refresh patch the held-net route counted
# 0 violations, and its own checker then found 75 (corner spacing and end of
# line on M2 to M5) and one M5 short, each between a routed net and a held
# wire, once all nets were regular again. This stage runs the router on the
# result as it stands. On a routed database it keeps the wires that meet every
# rule and works on the regions with markers, so it may route a few held nets
# again beside the routed ones: the stage lists them, with their wire length,
# and fails on any violation left, on an added or removed net, and on a net
# that it leaves without a wire.
#
# ECO_REPAIR_IN       routed database without fillers (eco_route.tcl's output)
# ECO_REPAIR_OUT      repaired database; work files go in a folder beside it,
#                     among them routed_nets.txt, the nets that either step routed
# ECO_REPAIR_NETS     nets that the held-net route routed (its routed_nets.txt)
# ECO_ROUTE_THREADS   router threads (else NUM_CORES, else 4)
# ECO_REPAIR_END_ITER last detailed-routing iteration (16)

foreach name {ECO_REPAIR_IN ECO_REPAIR_OUT ECO_REPAIR_NETS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 990 "ECO route repair: $name is not set"
  }
}
if {![info exists ::env(ECO_ROUTE_THREADS)]} {
  set ::env(ECO_ROUTE_THREADS) [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
}
set end_iteration [expr {[info exists ::env(ECO_REPAIR_END_ITER)] ? $::env(ECO_REPAIR_END_ITER) : 16}]
set work [file rootname $::env(ECO_REPAIR_OUT)]_eco_repair
file mkdir $work
set helper [file join [file dirname [file normalize [info script]]] eco_route_shapes.py]
set python [list [info nameofexecutable] -python -no_init -no_splash -exit $helper]
set start [clock milliseconds]

exec {*}$python dump $::env(ECO_REPAIR_IN) $work/before.tsv
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $::env(ECO_REPAIR_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 990 "ECO route repair: fillers in $::env(ECO_REPAIR_IN), remove them first"
  }
}
detailed_route -output_drc $work/drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]
write_db $work/repaired.odb
set route_time [expr {([clock milliseconds] - $start) / 1000.0}]
if {$violations > 0} {
  utl::error FLW 991 "ECO route repair: $violations routing violations left ($work/drc.rpt)"
}

exec {*}$python dump $work/repaired.odb $work/after.tsv
set status [catch {exec {*}$python compare $work/before.tsv $work/after.tsv $::env(ECO_REPAIR_NETS) \
  $work/other_nets.txt} comparison]
puts $comparison
if {$status} {
  utl::error FLW 992 "ECO route repair: a net was added or removed, or left without a wire"
}
set others [llength [split [string trim [exec cat $work/other_nets.txt]] "\n"]]
if {[string trim [exec cat $work/other_nets.txt]] eq ""} {
  set others 0
}
# every net whose wire the two ECO route steps wrote, for the disturbance report
set listed [split [string trim [exec cat $::env(ECO_REPAIR_NETS)]] "\n"]
set other [split [string trim [exec cat $work/other_nets.txt]] "\n"]
set all [open $work/routed_nets.txt w]
foreach name [lsort -unique [concat $listed $other]] {
  if {$name ne ""} {
    puts $all $name
  }
}
close $all
file copy -force $work/repaired.odb $::env(ECO_REPAIR_OUT)
utl::info FLW 993 [format "ECO route repair: 0 violations, %d other nets routed again, %.0f s" $others $route_time]
