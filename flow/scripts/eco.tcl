# Timing and slew ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics from the extraction rules that sign-off also uses; the one set
# of rules serves both corners, and each corner reads it on its own.
# Extraction drops the router's patches from the database in memory, which
# left 24,900 min-area marks in a layout written after it, so it runs in a
# session of its own.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set extraction $::env(RESULTS_DIR)/5_4_eco_extract.tcl
set file [open $extraction w]
puts $file "read_db $::env(ECO_SOURCE)/5_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
exec [info nameofexecutable] -no_init -no_splash -exit $extraction >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The margin covers the gap between this extraction and sign-off's, whose
# worst hold stood 6.7 ps apart on the routed layout of 914be99.
set eco_margin 10

proc report_state {label margin} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $label $setup $hold $slews]
  return [expr {$setup < $margin || $hold < $margin || $slews > 0}]
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -violators
set open [report_state "Routed" $eco_margin]

if {!$open} {
  utl::info FLW 972 "Nothing within $eco_margin ps and no slew miss; the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Only threshold-voltage swaps: every flavour of a cell has the same layout,
# so the routed wires stay as they are. Detailed routing of the routed
# database with 19 new cells, as hold buffers would need, stood at 2.2 million
# violations 80% into its first iteration, for reasons not found. The swaps
# are made on the database directly: repair_timing needs the incremental
# global router, which took the wires off every net of a swapped cell (13
# nets open after three swaps on the routed database of a12fe0b).

# Flavour steps by cell-name suffix
proc other_flavour {master steps} {
  foreach {from to} $steps {
    if {[string match *$from [$master getName]]} {
      set name [string range [$master getName] 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return "NULL"
}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets $block]

# A setup miss within the margin takes the next faster flavour of every
# logic cell on its path whose output keeps 20 ps of hold
for {set round 1} {$round <= 10} {incr round} {
  set paths [lmap end [find_timing_paths -path_delay max -slack_max $eco_margin \
    -group_path_count 1000 -endpoint_path_count 1] {[$end path] pins}]
  set chosen [dict create]
  foreach pins $paths {
    foreach pin $pins {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold < 20} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"
          || [regexp {^(SDFH|DFF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      set master [other_flavour [$inst getMaster] $faster]
      if {$master ne "NULL"} {
        dict set chosen [$inst getName] [list $inst $master]
      }
    }
  }
  dict for {name entry} $chosen {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  set swaps [dict size $chosen]
  utl::info FLW 976 "Setup, round $round: [llength $paths] endpoints within $eco_margin ps, $swaps cells faster"
  if {$swaps == 0} {
    break
  }
}

# A slew miss takes the next faster flavour of the driver (RVT to LVT to SLVT)
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::warn FLW 974 "Slew: no instance $inst_name"
    continue
  }
  foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set swapped 0
dict for {name driver} $drivers {
  set master [other_flavour [$driver getMaster] $faster]
  if {$master ne "NULL"} {
    $driver swapMaster $master
    incr swapped
  }
}
utl::info FLW 973 "Slew: $swapped of [dict size $drivers] drivers moved to a faster flavour"

# A hold miss within the margin takes the next slower flavour (SLVT to LVT to
# RVT) of a cell on its path, wherever setup keeps 50 ps through that cell.
# Scan paths from one flop's output straight to the next one's SI offer only
# the launching flop.
proc flop_has_room {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] ni {D SI}} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 50} {
      return 0
    }
  }
  return 1
}
for {set round 1} {$round <= 10} {incr round} {
  # Paths go stale with the first swap, so the cells are chosen first
  set paths [lmap end [find_timing_paths -path_delay min -slack_max $eco_margin \
    -group_path_count 1000 -endpoint_path_count 1] {[$end path] pins}]
  set chosen [dict create]
  foreach pins $paths {
    foreach pin $pins {
      if {![$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 50} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"
          || [regexp {^(ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      # A slower flop also needs more setup time at its own inputs
      if {![flop_has_room [$pin instance]]} {
        continue
      }
      set master [other_flavour [$inst getMaster] $slower]
      if {$master ne "NULL"} {
        dict set chosen [$inst getName] [list $inst $master]
        break
      }
    }
  }
  dict for {name entry} $chosen {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
  set swaps [dict size $chosen]
  utl::info FLW 975 "Hold, round $round: [llength $paths] endpoints within $eco_margin ps, $swaps cells slower"
  if {$swaps == 0} {
    break
  }
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -violators
report_state "After the ECO" $eco_margin

# A swap must leave every routed net its wires
set routed_after [routed_nets $block]
if {$routed_after != $routed_before} {
  utl::error FLW 977 "[expr {$routed_before - $routed_after}] routed nets lost their wires in the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
