# Synthesis check of the ingest unit, the word buffer and the memory wrappers with read_slang.
# Runs in a build folder that holds the kit's libraries under the short names below (run.sh).
yosys -import

set libs {simple.lib invbuf.lib ao.lib oa.lib seq.lib}
set macros {fakeram_256x64.lib fakeram7_256x32.lib fakeram7_128x64.lib fakeram7_64x28.lib}
set sources {
  ingest.sv ch_framer.sv async_fifo.sv core_parser.sv cfg_regs.sv wbuf_writer.sv
  reset_sync.sv sync_2ff.sv clock_gate.sv wbuf.sv
  sram_256x64.sv sram_256x32.sv sram_128x64.sv sram_64x28.sv
}
set rtl [file normalize [file join [file dirname [info script]] ../../../rtl]]
if {[info exists ::env(RTL_DIR)]} {
  set rtl $::env(RTL_DIR)
}

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}

foreach top {ingest wbuf sram_256x64 sram_256x32 sram_128x64 sram_64x28} {
  design -reset
  foreach lib [concat $macros $libs] {
    read_liberty -lib $lib
  }
  read_slang {*}[lmap file $sources {file join $rtl $file}] --top $top
  chformal -remove
  hierarchy -check -top $top
  yosys proc
  select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
  check -assert
  synth -flatten -top $top
  select -assert-none t:\$_DLATCH_* t:\$_SR_*
  dfflibmap -liberty seq.lib
  abc {*}$abc_libs
  opt_clean -purge
  check -assert -mapped
  tee -o stat_$top.txt stat {*}$abc_libs
}
