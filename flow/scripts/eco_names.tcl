# Net-name lists of the ECO route stages (eco_route.tcl, eco_route_repair.tcl):
# one name a line, blank lines skipped, each name once in the order first read

proc read_names {path} {
  set names {}
  set seen [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![dict exists $seen $name]} {
      dict set seen $name 1
      lappend names $name
    }
  }
  close $file
  return $names
}

proc write_names {path names} {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}
