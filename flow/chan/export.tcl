# Placed channel views

set out $env(CHAN_OUT)
set reports $env(CHAN_REPORTS)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the placed database at SS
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
read_sdc $env(CHAN_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Write the DEF and the netlist
puts "Writing the placed DEF and netlist"
write_def $out/tdec_chan.def
write_verilog -remove_cells {TAPCELL*} $out/tdec_chan.v

# Time at SS
puts "Timing at SS"
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/placed_ss_wns.txt
report_tns -digits 1 >> $reports/placed_ss_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/placed_ss_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/placed_ss_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_ss_electrical.txt
exec cat $reports/placed_ss_wns.txt >@ stdout

# Count cells by kind and Vt
set counts [dict create cells 0 logic_cells 0 slvt_cells 0 registers 0 scan_flops 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  if {![regexp {^(BUF|HB|TIE)} $name]} {
    dict incr counts logic_cells
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt_cells
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    dict incr counts registers
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
}
set summary [open $reports/placed_cells.txt w]
dict for {kind count} $counts {
  puts $summary "$kind $count"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt_cells] / [dict get $counts cells]}]]
close $summary
exec cat $reports/placed_cells.txt >@ stdout

# Stop above the SLVT limit of 32% of cells
set slvt_share [expr {100.0 * [dict get $counts slvt_cells] / [dict get $counts cells]}]
if {$slvt_share > 32.0} {
  puts [format "SLVT cells are %.1f%% of all, over the limit of 32%%." $slvt_share]
  exit 1
}
