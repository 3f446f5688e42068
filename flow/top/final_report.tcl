# Final top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set handle [open $reports/final_summary.rpt w]

# Read the extracted parasitics into each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Count cells and the SLVT share
set total 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $handle [format "cells %d, cell area %.0f um2, SLVT %.1f%%" $total $area [expr {100.0 * $slvt / $total}]]

# Report slack at each corner
proc worst {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  get_property $path slack
}
foreach corner {slow fast} {
  puts $handle [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst $corner max] [worst $corner min]]
}
puts $handle [format "setup TNS %.1f ps" [sta::format_time [sta::total_negative_slack_cmd max] 3]]

# Report the core clock at the partition pins, late at the slow corner
foreach index {0 1 2 3} {
  set pin [get_pins u_chan$index/core_clk]
  set late [get_property $pin arrival_max_rise]
  puts $handle [format "u_chan%d/core_clk at %.1f ps, %.1f ps without the derate" $index $late [expr {$late / 1.05}]]
}
close $handle

# Report insertion and skew across both levels, the partitions' own trees included
foreach corner {slow fast} {
  report_clock_latency -clock core_clk -corner $corner -include_internal_latency -digits 1 \
    >> $reports/final_summary.rpt
}
set handle [open $reports/final_summary.rpt a]

# Report each lane bundle, port to partition pin
foreach lane {0 1 2 3} {
  set clock_delay [get_property [get_pins u_chan$lane/rx_clk] arrival_max_rise]
  set delays {}
  foreach name [concat lane_valid lane_sop [lmap bit {0 1 2 3 4 5 6 7} {format "lane_data\\\[%d\\\]" $bit}]] {
    set pin [get_pins u_chan$lane/$name]
    lappend delays [expr {[get_property $pin arrival_max_rise] - 1180.0}]
  }
  puts $handle [format "lane %d: rx_clk %.1f ps, inputs %.1f to %.1f ps" $lane $clock_delay \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
close $handle
