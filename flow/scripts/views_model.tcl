# Timing model of bch_decoder at one corner

# One corner a session: with several loaded, every model gets the slow
# corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
set spef $::env(VIEWS_DIR)/bch_decoder_$corner.spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SDC times the design while it finds its reference registers, and
# write_timing_model kept part of that state: at SS every clock-to-output
# arc came out 14 ps later than the flat path (out_valid 427.3 ps against
# 413.5). Reading the SPEF again clears it.
read_spef $spef

set body $::env(VIEWS_WORK)/bch_decoder_$corner.lib
write_timing_model -library_name bch_decoder_$corner -cell_name bch_decoder $body

# Early clock-to-output
# write_timing_model gives each output one clock-to-output table, from the late
# path, though the early path is faster even without derates: OpenSTA loads it
# with the low end of every pin's capacitance range (27 ps on out_valid at SS).
# We add a second arc, the late table moved by the early-late difference at the
# SDC's load. The model leaves derates to the top, so they are measured without
# them. The sdf_cond keeps OpenSTA from dropping the second arc as a duplicate.
unset_timing_derate
set shifts {}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    foreach rf {rise fall} {
      set arrivals {}
      foreach side {min max} {
        set ends [find_timing_paths -rise_from $clock -${rf}_to $port -path_delay $side]
        if {[llength $ends]} {
          lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set shifts [get_full_name $port] [get_name $clock] $rf [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
      }
    }
  }
}

set input [open $body]
set lines [split [read $input] \n]
close $input
set text {}
set group {}
set type ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{$} $line -> pin]} {
    set clock ""
  }
  if {![llength $group] && [string trim $line] ne "timing() \{"} {
    lappend text $line
    continue
  }
  lappend group $line
  regexp {related_pin : "(.*)";} $line -> clock
  regexp {timing_type : (\S+);} $line -> type
  if {[regexp -all {\{} [join $group]] > [regexp -all {\}} [join $group]]} continue
  lappend text {*}$group
  if {$type in {rising_edge falling_edge}} {
    if {$type ne "rising_edge" || ![dict exists $shifts $pin $clock]} {
      error "no early clock-to-output for $pin from $clock ($type)"
    }
    set early [linsert $group 1 "        sdf_cond : \"early\";"]
    set table ""
    foreach line $early {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
      if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set shift [dict get $shifts $pin $clock [string range $table 5 end]]
        set moved {}
        foreach value [split $values ,] {
          lappend moved [format %.5f [expr {$value + $shift}]]
        }
        set line $head[join $moved ,]$tail
      }
      lappend text $line
    }
  }
  set group {}
  set type ""
}

# Generator line
set output [open $::env(VIEWS_DIR)/bch_decoder_$corner.lib w]
puts $output "/* bch_decoder timing model at $corner, written by flow/scripts/views_model.tcl (make views) from the final database */"
puts -nonewline $output [join $text \n]
close $output
