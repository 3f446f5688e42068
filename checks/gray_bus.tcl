# Gray pointer buses of the lane FIFOs

if {$env(CHECKS_LEVEL) eq "tdec_chan"} {
  source [file dirname [info script]]/chan_load.tcl
} else {
  source [file dirname [info script]]/flat_load.tcl
}

set delay_limit 1000
set skew_limit 150

set handle [open $env(CHECKS_REPORT) w]
puts $handle "Gray pointer buses at $corner, launch clock pin to synchronizer D, late derates"
set failed 0
set buses 0

# Find each lane FIFO by the first bit of its write pointer synchronizer
set fifos {}
foreach cell [get_cells -hier *u_lane_fifo.u_wr_gray_sync.stage?0??0?*] {
  set name [get_full_name $cell]
  lappend fifos [string range $name 0 [string first .u_wr_gray_sync $name]-1]
}

foreach fifo [lsort $fifos] {
  foreach {bus source sync} {write wr_gray u_wr_gray_sync read rd_gray u_rd_gray_sync} {

    # Measure each bit from its Gray flop's clock pin to the synchronizer's first stage
    # The crossing's max_delay ignores clock latency, so its data arrival is the datapath delay alone.
    set delays {}
    puts $handle "\n$fifo $bus pointer"
    foreach cell [get_cells $fifo.$sync.stage?0?*] {
      set d_pin [get_pins -of_objects $cell -filter "direction == input && name == D"]
      set path_end [lindex [find_timing_paths -from [get_cells $fifo.$source?*] -to $d_pin -path_delay max \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || ![$path_end is_path_delay]} {
        puts "FAIL: no max_delay path from $fifo.$source into [get_full_name $d_pin]"
        exit 1
      }
      set start [[lindex [$path_end points] 0] pin]
      set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
      lappend delays $delay
      puts $handle [format "  %-60s %8.1f ps from %s" [get_full_name $d_pin] $delay [get_full_name [$start instance]]]
    }
    if {[llength $delays] != 5} {
      puts "FAIL: $fifo $bus pointer has [llength $delays] synchronized bits, not 5"
      exit 1
    }
    incr buses

    # Compare the longest bit and the spread with their limits
    set longest [tcl::mathfunc::max {*}$delays]
    set skew [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    foreach {figure value limit} [list delay $longest $delay_limit skew $skew $skew_limit] {
      set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
      if {$value > $limit} {
        set failed 1
      }
      set owner [expr {[string first / $fifo] > 0 ? [lindex [split $fifo /] 0] : "tdec_chan"}]
      set line [format "gray_bus %-9s %-5s %-2s %-5s %7.1f ps  limit %4d ps  %s" $owner $bus $corner $figure $value $limit $verdict]
      puts $line
      puts $handle "  $line"
    }
  }
}
close $handle
if {$buses == 0} {
  puts "FAIL: no lane FIFO found"
  exit 1
}

exit $failed
