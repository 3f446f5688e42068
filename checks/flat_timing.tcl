# Flat timing across the hierarchy

source [file dirname [info script]]/flat_load.tcl

set report_file $env(CHECKS_REPORT)
set failed 0
set setup_floor [expr {[info exists env(CHECKS_SETUP_FLOOR_PS)] ? $env(CHECKS_SETUP_FLOOR_PS) : 0}]

# Time setup and hold over the whole top
set handle [open $report_file w]
puts $handle "mode $mode corner $corner clocks [expr {$tree_built ? {propagated} : {ideal}}]"
foreach {check min_max} {setup max hold min} {
  set wns [sta::format_time [sta::worst_slack_cmd $min_max] 1]
  if {abs($wns) > 1e6} {
    puts "FAIL: flat_timing $mode $corner finds no constrained $check path"
    exit 1
  }
  set tns [sta::format_time [sta::total_negative_slack_cmd $min_max] 1]
  set limit [expr {$check eq "setup" ? $setup_floor : 0}]
  set verdict [expr {$wns >= $limit ? "pass" : "FAIL"}]
  if {$wns < $limit} {
    set failed 1
  }
  set line [format "flat_timing %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps  limit %s ps  %s" \
    $mode $corner $check $wns $tns $limit $verdict]
  puts $line
  puts $handle $line
}
close $handle

# List the worst endpoints of each check
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file

exit $failed
