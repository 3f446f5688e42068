# Channel final views

set out $env(CHAN_OUT)
set reports $env(CHAN_REPORTS)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the final database at SS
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

# Write the DEF and the netlist
puts "Writing the final DEF and netlist"
write_def $out/tdec_chan.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/tdec_chan.v

# Check the routing
puts "Checking the routed layout"
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/final_drc.rpt]]]
puts "Router check: $markers markers"

# Time at SS on extracted wires
puts "Timing at SS"
set ::clock_tree_built 1
read_sdc $env(CHAN_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/tdec_chan.spef
read_spef $out/tdec_chan.spef
report_worst_slack -max -digits 1 > $reports/final_ss.txt
report_worst_slack -min -digits 1 >> $reports/final_ss.txt
report_tns -digits 1 >> $reports/final_ss.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_ss_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_ss_electrical.txt
exec cat $reports/final_ss.txt >@ stdout
