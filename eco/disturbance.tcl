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

# Endpoints downstream of a net that the patch touched, clock nets included: a
# register on a touched clock net counts at its inputs and launches further
set excluded {}
if {[info exists ::env(DISTURB_NETS)]} {
  set block [ord::get_db_block]
  set pending {}
  set file [open $::env(DISTURB_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  close $file
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set sequential [regexp {^(SDFH|DFF|fakeram|ICG)} $master]
      if {$sequential && [[$iterm getMTerm] getName] ni {CLK clk}} {
        dict set excluded [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      if {$sequential} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            dict set excluded [string map {\\ {}} "[$inst getName]/[[$other getMTerm] getName]"] 1
          }
        }
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      dict set excluded [$bterm getName] 1
    }
  }
}

set file [open $::env(DISTURB_OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file "$name\t$setup\t$hold\t[dict exists $excluded $name]"
}
close $file
utl::info FLW 990 "Endpoints: [llength [all_registers -data_pins]] register pins, [dict size $excluded] downstream of the patch"
