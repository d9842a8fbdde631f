# Hold buffers and driver sizes on the routed database, for the endpoints and slews that the
# flavour swaps leave short

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_SOURCE)/5_route.odb
read_sdc $::env(HOLD_SOURCE)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set work $::env(HOLD_WORK)
file mkdir $work

# Extraction in a session of its own, as in eco.tcl
set spef $work/hold_before.spef
set extraction $work/hold_extract.tcl
set file [open $extraction w]
puts $file "read_db $::env(HOLD_SOURCE)/5_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
exec [info nameofexecutable] -no_init -no_splash -exit $extraction >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
remove_fillers

# Sign-off read the scan-in paths of the run at cff0cee 7.7 to 8.1 ps below
# this extraction at SS, and a net that the route releases can lose a few ps,
# so every endpoint under 15 ps is buffered to 20 ps.
set hold_margin 15
set hold_target 20
set max_buffers 8
set buffer_cell BUFx2_ASAP7_75t_R

report_worst_slack -min -digits 4
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    utl::error FLW 1001 "Hold ECO: output port [get_full_name $pin] misses hold, which a buffer here can't mend"
  }
  lappend ends [get_full_name $pin]
}
utl::info FLW 1002 "Hold ECO: [llength $ends] endpoints under $hold_margin ps"

# Buffers
# Each buffer goes between the endpoint and what drove it, and the next one
# between the endpoint and the last. The endpoint's old net loses its
# parasitics, and the new nets have none until they are routed, so the slack
# read here leaves out wires, which only add delay.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set serial 0
set nets {}
set new_cells {}
foreach name $ends {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set before [get_property $pin slack_min]
  lappend nets [[$iterm getNet] getName]
  set count 0
  while {[get_property $pin slack_min] < $hold_target} {
    if {$count == $max_buffers} {
      utl::error FLW 1003 "Hold ECO: $name still short after $max_buffers buffers"
    }
    incr serial
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name eco_hold_buffer_${serial}_ -net_name eco_hold_net_${serial}_
    # insert_buffer appends a number to both names
    set net [$iterm getNet]
    lappend nets [$net getName]
    lappend new_cells [[net_driver $net] getName]
    incr count
  }
  utl::info FLW 1004 [format "Hold ECO: %s from %.1f ps to %.1f ps with %d buffers" \
    $name $before [get_property $pin slack_min] $count]
}

# Slew misses that eco.tcl's flavour swaps leave
# A driver of a net that misses its slew limit, a buffer already in its
# fastest flavour, takes the size two steps larger in that flavour, and is
# legalized and routed with the hold buffers: its input and output nets are
# routed again. On the layout of 5c71652 one BUFx10 in SLVT with 98 loads
# left 8 pins at 0.3232 ns at FF against 0.32 ns.
set buffer_sizes {x2 x3 x4 x5 x6f x8 x10 x12 x16f}
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set slew_drivers [dict create]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1007 "Slew ECO: no instance $inst_name"
  }
  foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set slew_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
dict for {name driver} $slew_drivers {
  set master [[$driver getMaster] getName]
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size flavour]
      || [lsearch -exact $buffer_sizes $size] < 0} {
    utl::error FLW 1008 "Slew ECO: driver $name is a $master, which this stage does not size"
  }
  set index [expr {min([lsearch -exact $buffer_sizes $size] + 2, [llength $buffer_sizes] - 1)}]
  set larger "BUF[lindex $buffer_sizes $index]_ASAP7_75t_$flavour"
  if {$larger eq $master} {
    utl::error FLW 1008 "Slew ECO: driver $name is already a $master"
  }
  $driver swapMaster [[ord::get_db] findMaster $larger]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  lappend new_cells $name
  utl::info FLW 1009 "Slew ECO: $name from $master to $larger"
}

# Legalization of the new and resized cells alone, each with a free site on
# either side for pin access among the held wires
set new_insts [lmap name $new_cells {$block findInst $name}]
set old_places {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    dict set old_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  detailed_placement
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_places $name]} {
    continue
  }
  lassign [dict get $old_places $name] location status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 1005 "Hold ECO: $moved cells of the routed layout moved in legalization"
}
check_placement -verbose
global_connect

# Nets to route: each endpoint's old net, every new one, and the nets of each
# resized driver
set file [open $work/hold_nets.txt w]
foreach name $nets {
  puts $file $name
}
close $file
set file [open $work/hold_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] $x $y"
  utl::info FLW 1006 "Hold ECO: [$inst getName] ([[$inst getMaster] getName]) at ($x, $y)"
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_5_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_hold.sdc
