# Scan flop swap on the synthesized database
source [file join [file dirname [info script]] scan_rules.tcl]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# SDFH has two more pins than DFFHQN, which swapMaster refuses, so each flop is
# rebuilt under its own name on the same nets. SE and SI are joined at
# stitching, once the flops are placed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFFHQN* $master]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 910 "No flop was swapped to a scan flop"
}
utl::info FLW 911 "Scan swap: $swapped flops to SDFH, [llength $kept] kept plain"
foreach name [lsort $kept] {
  utl::info FLW 912 "  plain: $name"
}

write_db $::env(SCAN_DB)
