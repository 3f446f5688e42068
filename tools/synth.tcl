# Block synthesis

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# Read the SS libraries, LVT first, macros last
set lib_dir $env(SYNTH_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs
set_thread_count $env(SYNTH_THREADS)

# Bar the cells that the layout bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# DFFHQx4 has no scan twin, so the scan swap could not replace it.
set_dont_use {DFFHQx4*}

# Keep all flops in LVT
foreach vt {R SL} {
  set_dont_use -quiet [list DFF*_ASAP7_75t_$vt ASYNC*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt]
}

# Keep registers under their RTL names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its functional constraints
read_rtl -top $top {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every clock gate of the RTL, also one that is always enabled
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells *] {
  if {![dict exists $registers [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates
puts "Kept [llength $clock_gates] clock gates"

synthesize -stages $out/stages

# Write reports
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# Count cells
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 slvt_cells 0 macros 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic_cells
  }
  if {[regexp {^(DFF|ASYNC)} $name]} {
    dict incr counts registers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt_cells
  }
}
set count_file [open $out/counts.txt w]
dict for {kind count} $counts {
  puts $count_file "$kind $count"
}
puts $count_file [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt_cells] / [dict get $counts cells]}]]
close $count_file

# Write the netlist and the views for the equivalence check
write_netlist $out/$top.v
write_register_record $out/registers.tsv
