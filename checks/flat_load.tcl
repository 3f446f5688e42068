# Flat top for one mode and corner

source [file dirname [info script]]/kit.tcl

set mode $env(CHECKS_MODE)

# Propagate the clocks once both levels are routed, with their trees
set tree_built [expr {[spef_is_extracted $env(FLAT_TOP_SPEF)] && [spef_is_extracted $env(FLAT_CHAN_SPEF)]}]

# Link the top with the partition's netlist in each of its four places
read_verilog $env(FLAT_TOP_NETLIST)
read_verilog $env(FLAT_CHAN_NETLIST)
link_design -hier tdec_top

# Read the top's parasitics and the partition's under each instance
read_spef $env(FLAT_TOP_SPEF)
set channels [lsort [lmap cell [get_cells u_chan?] {get_full_name $cell}]]
if {[llength $channels] != 4} {
  puts "FAIL: the top holds [llength $channels] partition instances, not 4"
  exit 1
}
foreach channel $channels {
  read_spef -path $channel $env(FLAT_CHAN_SPEF)
}

# Constrain the top and the partitions' insides
# The SDC's port delays count from the mean clock arrival at the registers. In the top's own
# sign-off the partitions are macros and take no part in that mean, so their registers are hidden
# from the SDC helper while it reads. Otherwise every port budget would move by their insertion.
set ::clock_tree_built $tree_built
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap object [all_registers_flat {*}$args] {
    if {[string match u_chan?/* [get_full_name $object]]} {
      continue
    }
    set object
  }
}
set sdc [file dirname [info script]]/../constraints/tdec_top.$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECKS_TOP_FUNC_SDC)]} {
  set sdc $::env(CHECKS_TOP_FUNC_SDC)
}
read_sdc $sdc
rename all_registers {}
rename all_registers_flat all_registers
source [file dirname [info script]]/flat_partitions.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "Flat tdec_top, mode $mode, corner $corner, [llength $channels] partitions, [expr {$tree_built ? {propagated} : {ideal}}] clocks"
