# Partition alone for one mode and corner

source [file dirname [info script]]/kit.tcl

set mode $env(CHECKS_MODE)

# Propagate the clocks once the partition is routed, with its tree
set tree_built [spef_is_extracted $env(CHAN_SPEF)]

# Link the partition and read its parasitics
read_verilog $env(CHAN_NETLIST)
link_design tdec_chan
read_spef $env(CHAN_SPEF)

# Constrain it
set ::clock_tree_built $tree_built
set sdc [file dirname [info script]]/../constraints/tdec_chan.$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECKS_CHAN_FUNC_SDC)]} {
  set sdc $::env(CHECKS_CHAN_FUNC_SDC)
}
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "tdec_chan, mode $mode, corner $corner, [expr {$tree_built ? {propagated} : {ideal}}] clocks"
