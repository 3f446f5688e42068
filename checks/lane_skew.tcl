# Lane capture skew at the pins

source [file dirname [info script]]/flat_load.tcl

set clock_limit 25
set data_limit 30

if {!$tree_built} {
  puts "note: no clock tree in this database, so the latencies are those of unbuffered clock nets"
  set_propagated_clock [all_clocks]
}

# Measure the worst path from a lane input at setup or hold
proc lane_path {port min_max} {
  set path_end [lindex [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    puts "FAIL: [get_full_name $port] reaches no capture flop"
    exit 1
  }
  set points [$path_end points]
  set pin_to_d [expr {([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e12}]
  set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
  return [list [get_full_name [[$path_end pin] instance]] $pin_to_d $clock_delay]
}

# Give the spread of a column
proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set handle [open $env(CHECKS_REPORT) w]
set kinds {0 estimated 1 extracted}
puts $handle "Lane capture skew at $corner in the flat tdec_top"
puts $handle "Top parasitics $env(FLAT_TOP_SPEF), [dict get $kinds [spef_is_extracted $env(FLAT_TOP_SPEF)]]"
puts $handle "Partition parasitics $env(FLAT_CHAN_SPEF), [dict get $kinds [spef_is_extracted $env(FLAT_CHAN_SPEF)]]"
puts $handle "Pin-to-D is from the lane pin to the capture flop's D. The clock is its arrival at the flop's CLK from rx_clkN."
puts $handle "Late figures are those of setup analysis and early ones those of hold, with the SDC's derates."
set failed 0
foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_data\[*\] lane${lane}_valid lane${lane}_sop]]
  if {[llength $ports] != 10} {
    puts "FAIL: lane $lane has [llength $ports] inputs, not 10"
    exit 1
  }

  # Measure each input at setup (late data, early clock) and hold (early data, late clock)
  puts $handle "\nLane $lane"
  puts $handle [format "  %-16s %-40s %9s %9s %9s %9s" input "capture flop" "D late" "D early" "CLK early" "CLK late"]
  set columns {late_data {} early_data {} early_clock {} late_clock {}}
  foreach port $ports {
    lassign [lane_path $port max] flop late_data early_clock
    lassign [lane_path $port min] hold_flop early_data late_clock
    if {$hold_flop ne $flop} {
      puts "FAIL: [get_full_name $port] is captured by $flop at setup but by $hold_flop at hold"
      exit 1
    }
    foreach key {late_data early_data early_clock late_clock} {
      dict lappend columns $key [set $key]
    }
    puts $handle [format "  %-16s %-40s %9.1f %9.1f %9.1f %9.1f" [get_full_name $port] $flop \
      $late_data $early_data $early_clock $late_clock]
  }

  # Compare the spreads with their limits
  set data_spread [expr {max([spread [dict get $columns late_data]], [spread [dict get $columns early_data]])}]
  set clock_spread [expr {max([spread [dict get $columns early_clock]], [spread [dict get $columns late_clock]])}]
  foreach {figure value limit} [list pin_to_d $data_spread $data_limit capture_clock $clock_spread $clock_limit] {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$value > $limit} {
      set failed 1
    }
    set line [format "lane_skew lane%d %-2s %-13s spread %6.1f ps  limit %d ps  %s" $lane $corner $figure $value $limit $verdict]
    puts $line
    puts $handle "  $line"
  }
}
close $handle

exit $failed
