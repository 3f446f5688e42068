# Top synthesis

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set lib_dir  $env(SYNTH_LIB_DIR)
set threads  $env(SYNTH_THREADS)
file mkdir $out

# Read the SS libraries, flops' Vt first, kit macros and partitions last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
lappend libs {*}$env(SYNTH_PARTITION_LIBS)
read_liberty $libs
set_thread_count $threads

# Keep flops in one Vt, without the cells the layout bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
foreach vt {R SL} {
  set_dont_use -quiet [list DFF*_ASAP7_75t_$vt ASYNC*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt]
}

# Register rules for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design with the partitions as black boxes
set read_args {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend read_args -blackbox $box
}
read_rtl -top $top {*}$read_args {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference $out/$top.ref.v
