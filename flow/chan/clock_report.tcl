# Channel clock tree figures

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stage $env(CHAN_STAGE)
set reports $env(CHAN_REPORTS)

# Read the database at SS
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $env(CHAN_DB)
set ::clock_tree_built 1
read_sdc $env(CHAN_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate or extract the wires
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $reports/clock_$stage.spef
  read_spef $reports/clock_$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the latency of a clock pin, midway between early and late
proc latency_of {pin clock} {
  set text [with_output_to_variable output {report_arrival -digits 3 $pin}]
  set text $output
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Summarize a list of latencies
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set out [open $reports/clock_$stage.txt w]
puts $out "Clock latency at SS from the partition pin, $stage"

# Measure each clock at its registers and SRAMs
foreach clock {core_clk rx_clk} {
  set registers {}
  set srams {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set latency [latency_of $name $clock]
    if {$latency eq ""} {
      continue
    }
    if {[string match */clk $name]} {
      lappend srams $latency
    } else {
      lappend registers $latency
    }
    lappend late [list $latency $name]
  }
  puts $out "$clock registers [spread $registers]"
  if {[llength $srams]} {
    puts $out "$clock SRAMs     [spread $srams]"
    puts $out "$clock all       [spread [concat $registers $srams]]"
  }
  set sorted [lsort -real -index 0 $late]
  foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-4 end]] {
    puts $out [format "  %6.1f ps  %s" {*}$entry]
  }
}

# Measure the lane capture cluster
set capture {}
foreach pin [get_pins u_lane_rx.cap_*/CLK] {
  lappend capture [latency_of [get_full_name $pin] rx_clk]
}
puts $out "lane capture      [spread $capture]"
close $out

report_clock_skew -digits 1 >> $reports/clock_$stage.txt
exec cat $reports/clock_$stage.txt >@ stdout
