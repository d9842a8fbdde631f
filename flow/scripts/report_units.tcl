# Placed setup timing by clock and by unit
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNITS_DB) $::env(UNITS_SDC)
estimate_parasitics -placement

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "(port)"
  }
  return [lindex [split [get_full_name [$pin instance]] .] 0]
}

foreach clock {clk_core clk_ch} {
  set ends [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 200000 -endpoint_path_count 1]
  set tns 0.0
  set failing 0
  set units {}
  foreach end $ends {
    set slack [get_property $end slack]
    set unit [unit_of [get_property $end endpoint]]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 $end]
    }
    if {$slack < 0} {
      dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
    }
  }
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0}]
  puts [format "clock %-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" $clock $worst $tns $failing [llength $ends]]
  dict for {unit record} $units {
    lassign $record slack count end
    puts [format "  %-14s worst %8.1f ps  failing %5d  %s -> %s" $unit $slack $count \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  dict for {unit record} $units {
    lassign $record slack count end
    if {$slack < 0} {
      report_checks -path_group $clock -to [get_property $end endpoint] -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
  }
}
