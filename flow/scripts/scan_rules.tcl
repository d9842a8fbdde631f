# Which flops take a scan twin

# Synchronizer flops stay plain: a scan mux ahead of a first stage would add a
# second foreign input, and the reset synchronizers need their asynchronous pins.
# Every sync_2ff instance is named u_sync*; the reset synchronizers are
# u_rst_core_sync and u_ingest.u_ch_reset.
set ::scan_excluded_patterns {*u_sync* *u_rst_core_sync.* *u_ch_reset.*}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The SDFH master of the same drive and threshold, or "" for a flop that stays
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    return ""
  }
  if {[scan_excluded [$inst getName]]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "SDFH${drive}_${suffix}"]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master"
  }
  return $twin
}
