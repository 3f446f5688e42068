# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Count cells by kind and the SLVT share of the standard cells
set counts [dict create total 0 slvt 0 flops 0 scan 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    dict incr counts flops
  }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]

# Report timing at the slow corner
set handle [open $reports/place_timing.rpt w]
puts $handle [format "cells %d, flops %d, scan flops %d, taps %d, macros %d, SLVT %.1f%%" \
  [dict get $counts total] [dict get $counts flops] [dict get $counts scan] [dict get $counts taps] \
  [dict get $counts macros] $slvt_share]
puts $handle "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $handle "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $handle "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $handle "\nworst setup paths of $name"
  close $handle
  report_checks -path_delay max -to [get_clocks $name] -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $reports/place_timing.rpt
  set handle [open $reports/place_timing.rpt a]
}
close $handle
report_design_area

set handle [open $reports/place_timing.rpt]
puts [read $handle]
close $handle

# Hand the placed layout on as DEF
write_def $::env(RESULTS_DIR)/3_place.def
