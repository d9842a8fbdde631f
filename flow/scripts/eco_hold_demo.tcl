# Hold buffer on the routed database, routed by the local ECO route stage

set work $::env(ECO_HOLD_WORK)
file mkdir $work
set scripts [file dirname [file normalize [info script]]]
set openroad [info nameofexecutable]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fast corner only
set libraries [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_2*]
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_HOLD_DB)
remove_fillers
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
write_db $work/routed.odb

# Extraction in a session of its own, since it drops the router's patches
# from the database in memory
proc extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::rules"
  puts $file "write_spef $spef"
  close $file
  exec $::openroad -no_init -no_splash -exit $script > [file rootname $spef]_extract.log 2>@ stderr
}
extract $work/routed.odb $work/routed.spef
read_spef $work/routed.spef

# Endpoint: the register-to-register data pin with the least hold slack
set endpoint ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path_end pin]
  set launch [lsearch -inline -all [lmap path_pin [[$path_end path] pins] {get_property $path_pin lib_pin_name}] CLK]
  if {[get_property $pin lib_pin_name] ne "D" || $launch eq ""} {
    continue
  }
  set endpoint [get_full_name $pin]
  set slack [expr {[$path_end slack] * 1e12}]
  break
}
if {$endpoint eq ""} {
  utl::error FLW 990 "Hold demonstration: no register-to-register endpoint found"
}
set register [file dirname $endpoint]
utl::info FLW 991 [format "Hold demonstration: endpoint %s, hold slack %.2f ps as routed" $endpoint $slack]

# Planted miss
# A hold uncertainty on the capturing register's clock pin alone turns its
# slack negative and leaves the layout as it is. OpenSTA takes it in place
# of the clock's own 8 ps, so it is the slack plus 12 ps, for a 4 ps miss.
set uncertainty [format %.1f [expr {$slack + 8 + 4}]]
set_clock_uncertainty -hold $uncertainty [get_pins $register/CLK]
set planted [expr {[get_property [get_pins $endpoint] slack_min] * 1.0}]
utl::info FLW 992 [format "Hold demonstration: hold uncertainty %s ps on %s/CLK, hold slack %.2f ps" \
  $uncertainty $register $planted]
report_checks -path_delay min -to $endpoint -format full_clock_expanded -digits 2 > $work/before.rpt

# Hold buffer and its legalization alone
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set end_iterm [sta::sta_to_db_pin [get_pins $endpoint]]
set old_net [$end_iterm getNet]
set driver [net_driver $old_net]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] \
  -buffer_name eco_hold_buffer -net_name eco_hold_net
set new_net [$end_iterm getNet]
set buffer [net_driver $new_net]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
set location [$buffer getLocation]
utl::info FLW 993 "Hold demonstration: [$buffer getName] at ([lindex $location 0], [lindex $location 1]) between [$driver getName] and $endpoint"
write_db $work/eco_in.odb
set file [open $work/eco_nets.txt w]
puts $file [$old_net getName]
puts $file [$new_net getName]
close $file

# Local route
set ::env(ECO_ROUTE_IN) $work/eco_in.odb
set ::env(ECO_ROUTE_OUT) $work/eco_out.odb
set ::env(ECO_ROUTE_NETS) $work/eco_nets.txt
exec $openroad -no_init -no_splash -exit $scripts/eco_route.tcl > $work/eco_route.log 2>@ stderr
foreach line [split [exec grep -E "FLW-098|listed|other nets" $work/eco_route.log] "\n"] {
  puts $line
}

# The repair routes the held-net route's nets again with every rule known
# (eco_route_repair.tcl, ECO_REPAIR_CLEAR=1), as the ECO stage does
set ::env(ECO_REPAIR_IN) $work/eco_out.odb
set ::env(ECO_REPAIR_OUT) $work/eco_repaired.odb
set ::env(ECO_REPAIR_NETS) $work/eco_out_eco_route/routed_nets.txt
set ::env(ECO_REPAIR_CLEAR) 1
exec $openroad -no_init -no_splash -exit $scripts/eco_route_repair.tcl > $work/eco_repair.log 2>@ stderr
foreach line [split [exec grep -E "FLW-099|nets routed by|other nets" $work/eco_repair.log] "\n"] {
  puts $line
}

# Slack after, from the repaired result's own extraction
extract $work/eco_repaired.odb $work/eco_out.spef
read_spef $work/eco_out.spef
set after [expr {[get_property [get_pins $endpoint] slack_min] * 1.0}]
report_checks -path_delay min -to $endpoint -format full_clock_expanded -digits 2 > $work/after.rpt
utl::info FLW 994 [format "Hold demonstration: hold slack at %s %.2f ps before the buffer, %.2f ps after" \
  $endpoint $planted $after]
if {$after < 0} {
  utl::error FLW 995 "Hold demonstration: the endpoint still misses hold"
}
