# Channel hand-off views

set corner $env(CHAN_CORNER)
set out $env(CHAN_OUT)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the final database at one corner
# Each corner has a session of its own, or the fast view takes the slow clock-to-output.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $env(CHAN_DB)

# Read the constraints against the built tree
# This copy has no set_driving_cell, which would count the port's driver into every arc.
set ::clock_tree_built 1
read_sdc $env(CHAN_VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the wires
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "Writing the $corner parasitics"
write_spef $out/tdec_chan_$corner.spef
read_spef $out/tdec_chan_$corner.spef

# Write the timing model
puts "Writing the $corner timing model"
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tdec_chan_$corner $out/tdec_chan_$corner.lib

# Write the abstract, netlist and constraints once
if {$corner eq "SS"} {
  puts "Writing the abstract, netlist and constraints"
  write_abstract_lef -bloat_occupied_layers $out/tdec_chan.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/tdec_chan.v
  write_sdc -no_timestamp $out/tdec_chan.sdc
}
