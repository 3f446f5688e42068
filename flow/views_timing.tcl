# Netlist, parasitics and constraints of one level and mode, read back in the timer

set level $env(VIEWS_LEVEL)
set mode $env(VIEWS_MODE)
set corner $env(VIEWS_CORNER)
set kit $env(FLOW_HOME)/platforms/asap7

# Read one corner and the macros inside the level
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach library $env(VIEWS_LIBS) {
  read_liberty $library
}

# Link the view netlist, then read its parasitics and the mode's view constraints
read_verilog $env(VIEWS_NETLIST)
link_design $level
read_spef $env(VIEWS_SPEF)
read_sdc $env(VIEWS_SDC)

# Report the worst slack of each check
set failed 0
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e6} {
    puts "FAIL: no constrained $check path in $level, mode $mode"
    set failed 1
    continue
  }
  puts [format "timing %s %s %s %s: worst slack %.1f ps" $level $mode $corner $check [sta::format_time $slack 3]]
}
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1 > $env(VIEWS_REPORT)
if {$failed} {
  puts "views_timing $level $mode: FAIL"
  exit 1
}
puts "views_timing $level $mode: pass"
