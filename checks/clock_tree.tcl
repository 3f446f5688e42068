# Clock insertion and skew across the hierarchy

source [file dirname [info script]]/flat_load.tcl

set limits {
  core_clk {insertion 595 skew 100}
  rx_clk0 {insertion 595 skew 80}
  rx_clk1 {insertion 595 skew 80}
  rx_clk2 {insertion 595 skew 80}
  rx_clk3 {insertion 595 skew 80}
}

# Propagate the clocks even without a tree, so that a missing tree shows as a miss
if {!$tree_built} {
  puts "note: no clock tree in this database, so the latencies are those of unbuffered clock nets"
  set_propagated_clock [all_clocks]
}

set handle [open $env(CHECKS_REPORT) w]
puts $handle "mode $mode corner $corner, early and late derates of the SDC"
set failed 0
dict for {clock bounds} $limits {

  # Read the early and late arrival of the rising edge at every register and SRAM clock pin
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  set sinks 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "FAIL: no arrival of $clock at [get_full_name $pin]"
      exit 1
    }
    if {$late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    incr sinks
  }
  if {$sinks == 0} {
    puts "FAIL: $clock reaches no register"
    exit 1
  }

  # Compare insertion and skew with their limits
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  foreach {figure value} [list insertion $insertion skew $skew] {
    set limit [dict get $bounds $figure]
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$value > $limit} {
      set failed 1
    }
    set line [format "clock_tree %-8s %-9s %7.1f ps  limit %3d ps  %s" $clock $figure $value $limit $verdict]
    puts $line
    puts $handle $line
  }
  puts $handle "  $sinks sinks, latest [lindex $latest 1] ([format %.1f [lindex $latest 0]] ps),\
    earliest [lindex $earliest 1] ([format %.1f [lindex $earliest 0]] ps)"
}
close $handle

exit $failed
