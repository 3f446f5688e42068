# Shift-mode exceptions as the timer reads them

source [file dirname [info script]]/kit.tcl

set level $env(SHIFT_LEVEL)
set constraints [expr {[info exists env(SHIFT_SDC)] ? $env(SHIFT_SDC) : \
  "[file dirname [info script]]/../constraints/$level.shift.sdc"}]

# Link the level, the top with the partition's netlist in each of its places
read_verilog $env(SHIFT_NETLIST)
if {$level eq "tdec_top"} {
  read_verilog $env(SHIFT_CHAN_NETLIST)
  link_design -hier tdec_top
} else {
  link_design $level
}

# Read the shift constraints, and for the top the partitions' own exceptions as well
set ::clock_tree_built 0
set mode shift
puts "Reading $constraints"
read_sdc $constraints
if {$level eq "tdec_top"} {
  set channels [lsort [lmap cell [get_cells u_chan?] {get_full_name $cell}]]
  if {[llength $channels] != 4} {
    puts "FAIL: the top holds [llength $channels] partition instances, not 4"
    exit 1
  }
  source [file dirname [info script]]/flat_partitions.sdc
}

# Write them back with every object named
write_sdc -no_timestamp $env(SHIFT_WRITTEN)
puts "Wrote $env(SHIFT_WRITTEN)"
