# Endpoint slacks of one layout, for the ECO's disturbance report

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DISTURB_DB)
read_sdc $::env(DISTURB_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DISTURB_SPEF)
}

# Endpoints downstream of a net that the patch touched, clock nets included
set touched {}
if {[info exists ::env(DISTURB_NETS)]} {
  set file [open $::env(DISTURB_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend touched $pin
    }
  }
  close $file
  set touched [all_fanout -from $touched -endpoints_only -flat]
}
set excluded {}
foreach pin $touched {
  dict set excluded [get_full_name $pin] 1
}

set file [open $::env(DISTURB_OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file "$name\t$setup\t$hold\t[dict exists $excluded $name]"
}
close $file
utl::info FLW 990 "Endpoints: [llength [all_registers -data_pins]] register pins, [dict size $excluded] downstream of the patch"
