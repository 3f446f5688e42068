# Clock balance and timing repair

global trunk partition_target estimate core_mux

set block [ord::get_db_block]

# Hang each bank on the nearest register leaf, one level up and through a buffer of its own
# A bank clock pin is 25 fF, and on a leaf net it arrived 40 ps after the registers of that leaf.
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {[dict exists $leaf_drivers [$net getName]]} continue
  if {[get_name [get_property [sta_pin $clock_pin] clocks]] ne "core_clk"} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set leaf_drivers [$net getName] [list [$driver getInst] [iterm_xy $driver]]
    }
  }
}
foreach entry $trunk(bank_pins) {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [iterm_xy $iterm] bank_x bank_y
  set best ""
  set best_distance 1e9
  dict for {name leaf} $leaf_drivers {
    lassign [lindex $leaf 1] x y
    set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 0]
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [sta_pin $iterm]] \
    -location [list [expr {$bank_x - 2.0}] $bank_y] -buffer_name clk_bank -net_name clk_bank_net
  utl::info FLW 611 [format "%s clock beside leaf %s, %.1f um away" $inst_name [$best getName] $best_distance]
}

# Time the tree without derates, as the clock budget is written
set estimate {estimate_parasitics -placement}
set_propagated_clock [all_clocks]
unset_timing_derate
{*}$estimate

# Pad the partition branches to the trunk target, the spine first
set partition_target 260.0
set partition_tolerance 5.0
set root_xy [iterm_xy [output_iterm $trunk(root)]]
set order [list [lindex [dict keys $trunk(partitions)] 0]]
foreach index [dict keys $trunk(partitions)] {
  if {$index ni $order} {
    lappend order $index
  }
}
foreach index $order {
  lassign [dict get $trunk(partitions) $index] pin_name tap
  set pin [get_pins $pin_name]
  if {$tap eq ""} {
    set first [lindex $trunk(spine) 0]
    set location [list [expr {[lindex $root_xy 0] + 2.0}] [lindex $root_xy 1]]
  } else {
    set first $tap
    set location [iterm_xy [$tap findITerm A]]
  }
  lassign [pad_branch [list arrival $pin] $first $location $partition_target $partition_tolerance \
    clk_core_chan${index}_pad] count value
  utl::info FLW 612 [format "%s at %.1f ps after %d pads" $pin_name $value $count]
}

# Pad the register branch so that the top's registers meet the partitions' registers
# The plan puts the partition's own insertion at 230 ps. The registers aim at the partition pins
# plus the middle of the insertion range that the partition's view gives, so that the levels stay
# matched if it differs.
set slews [lmap index [dict keys $trunk(partitions)] {
  get_property [get_pins u_chan$index/core_clk] slew_max_rise
}]
set slew [tcl::mathfunc::max {*}$slews]
set inside [partition_latency $::env(TOP_CHAN_LIB) core_clk $slew]
set inside_early [partition_latency $::env(TOP_CHAN_LIB) core_clk $slew min]
set register_target [expr {$partition_target + ($inside + $inside_early) / 2.0}]
set register_tolerance 8.0
utl::info FLW 615 [format "partition insertion %.1f to %.1f ps at %.1f ps slew, registers aimed at %.1f ps" \
  $inside_early $inside $slew $register_target]
set first [lindex $trunk(registers) 0]
set location [list [expr {[lindex $root_xy 0] + 2.0}] [expr {[lindex $root_xy 1] - 2.0}]]
lassign [pad_branch {midrange [register_arrivals core_clk]} $first $location $register_target $register_tolerance \
  clk_core_top_pad] count value
set values [register_arrivals core_clk]
utl::info FLW 613 [format "top registers centred at %.1f ps, %.1f to %.1f ps, after %d pads" $value \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]

# Pad the scan_clk branches to the partitions' scan_clk pins
# In the shift mode the core_clk pins see scan_clk through the mux, and the partition's scan_clk
# pin has a shorter tree behind it than its core_clk pin. These pins aim at the trunk target plus
# the way from the scan_clk port to the mux and that difference. The functional constraints hold
# scan_clk low, so a clock is made for the measurement and deleted after it.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set scan_offset [expr {[arrival [get_pins [get_full_name [sta::db_to_sta_inst $core_mux]]/B1]] + $inside \
  - [partition_latency $::env(TOP_CHAN_LIB) scan_clk $slew]}]
dict for {index chain} $trunk(scan) {
  set pin [get_pins u_chan$index/scan_clk]
  lassign [pad_branch [list arrival $pin] [lindex $chain 0] [iterm_xy [[lindex $chain 0] findITerm A]] \
    [expr {$partition_target + $scan_offset}] $partition_tolerance clk_scan_chan${index}_pad] count value
  utl::info FLW 616 [format "u_chan%d/scan_clk at %.1f ps after %d pads" $index $value $count]
}
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_clk]

# Pad the cfg_clk tree to the core registers, so that the two sets of registers shift together
set location [iterm_xy [$trunk(cfg_root) findITerm A]]
lassign [pad_branch {midrange [register_arrivals cfg_clk]} $trunk(cfg_root) $location $register_target \
  $register_tolerance clk_cfg_pad] count value
utl::info FLW 617 [format "cfg_clk registers centred at %.1f ps after %d pads" $value $count]

# Read the constraints again on the built tree
# Port budgets follow the tree only once this is set, and the derates come back with them.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair timing at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
