# Clock tree set-up

# Clock wires are planned on M5, not on the platform's average layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Memory clocks are taken off the tree while it is built. Left on, the tree
# builder puts the twelve macros on a tree of their own, clocked well ahead of
# the registers. Each macro is joined later to the leaf net of a register that
# shares its clock, which is the wrapper's read-data register.
set ::macro_clock_partners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set partners {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend partners [[$iterm getInst] getName]
    }
  }
  if {![llength $partners]} {
    utl::error FLW 950 "Macro [$inst getName] shares its clock net [$net getName] with no register"
  }
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set own [lsearch -all -inline -glob $partners "$wrapper*"]
  if {[llength $own]} {
    set partners $own
  }
  dict set ::macro_clock_partners [$inst getName] $partners
  $pin disconnect
  utl::info FLW 951 "Macro [$inst getName] taken off [$net getName], [llength $partners] registers share it"
}
