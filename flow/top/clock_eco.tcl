# Clock trunk ECO on the routed layout

global estimate
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]

# Find a branch's pads, the last inserted first
proc branch_pads {prefix} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\\d+)$" [$inst getName] -> number]} {
      lappend pads [list $number $inst]
    }
  }
  lmap entry [lsort -integer -decreasing -index 0 $pads] {lindex $entry 1}
}

proc pin_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

# Take a pad out, its loads back on its input net
proc remove_pad {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[output_iterm $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $kept
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Bring one branch to its target: pads in front of the branch's last buffer when early, pads
# taken out when late, and the last pads sized
proc retune {measure head prefix target tolerance} {
  set before [eval $measure]
  if {$before < $target - $tolerance} {
    set location [iterm_xy [$head findITerm A]]
    set after [lindex [pad_branch $measure $head $location $target $tolerance $prefix] 1]
  } else {
    set pads [branch_pads $prefix]
    while {[eval $measure] > $target + $tolerance && [llength $pads] > 1} {
      remove_pad [lindex $pads 0]
      set pads [lrange $pads 1 end]
    }
    set after [size_pads $measure [lrange $pads 0 1] $target]
  }
  list $before $after
}

# Extract the routed wires into the timer
# The extractor keeps its result in the database, so it is passed to the timer through a SPEF file.
proc annotate {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_eco.spef
}

# Time the routed tree, without derates
# A resized or added pad keeps the extracted wires around it, which is close enough for a pad.
annotate
set_propagated_clock [all_clocks]
unset_timing_derate
set estimate {}
global_route -start_incremental

# Retune the spine's partition first, since its pads sit ahead of every other branch
set order {}
foreach index {0 1 2 3} {
  set driver [pin_driver [get_pins u_chan$index/core_clk]]
  if {[string match clk_core_spine* [$driver getName]]} {
    set order [linsert $order 0 $index]
  } else {
    lappend order $index
  }
}
set trunk_target 260.0
foreach index $order {
  set pin [get_pins u_chan$index/core_clk]
  lassign [retune [list arrival $pin] [pin_driver $pin] clk_core_chan${index}_pad $trunk_target 4.0] before after
  utl::info FLW 631 [format "u_chan%d/core_clk from %.1f to %.1f ps" $index $before $after]
}

# Retune the register branch in front of its tap
set slew [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {
  get_property [get_pins u_chan$index/core_clk] slew_max_rise
}]]
set inside [partition_latency $::env(TOP_CHAN_LIB) core_clk $slew]
set inside_early [partition_latency $::env(TOP_CHAN_LIB) core_clk $slew min]
set register_target [expr {$trunk_target + ($inside + $inside_early) / 2.0}]
set tap NULL
foreach inst [$block getInsts] {
  if {[string match clk_core_tap* [$inst getName]]} {
    set tap $inst
  }
}
lassign [retune {midrange [register_arrivals core_clk]} $tap clk_core_top_pad $register_target 6.0] before after
set values [register_arrivals core_clk]
utl::info FLW 632 [format "top registers centred from %.1f to %.1f ps (aim %.1f), %.1f to %.1f ps" $before $after \
  $register_target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Retune the scan_clk branches and the cfg_clk tree, with a scan_clk made for the measurement in
# place of the constraints' constant
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set core_mux [lindex [mux_output core_clk] 0]
set scan_target [expr {$trunk_target + [arrival [get_pins [get_full_name [sta::db_to_sta_inst $core_mux]]/B1]] + $inside \
  - [partition_latency $::env(TOP_CHAN_LIB) scan_clk $slew]}]
foreach index {0 1 2 3} {
  set pin [get_pins u_chan$index/scan_clk]
  lassign [retune [list arrival $pin] [pin_driver $pin] clk_scan_chan${index}_pad $scan_target 4.0] before after
  utl::info FLW 635 [format "u_chan%d/scan_clk from %.1f to %.1f ps (aim %.1f)" $index $before $after $scan_target]
}
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_clk]
set cfg_root NULL
foreach inst [$block getInsts] {
  if {[string match clk_cfg_root* [$inst getName]]} {
    set cfg_root $inst
  }
}
lassign [retune {midrange [register_arrivals cfg_clk]} $cfg_root clk_cfg_pad $register_target 6.0] before after
utl::info FLW 636 [format "cfg_clk registers centred from %.1f to %.1f ps" $before $after]

# Legalize the pads and route what moved
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Retune the partition branches and the register branch once more on the new routes, which move
# them by up to 10 ps
annotate
global_route -start_incremental
foreach index $order {
  set pin [get_pins u_chan$index/core_clk]
  lassign [retune [list arrival $pin] [pin_driver $pin] clk_core_chan${index}_pad $trunk_target 2.0] before after
  utl::info FLW 637 [format "u_chan%d/core_clk again from %.1f to %.1f ps" $index $before $after]
}
lassign [retune {midrange [register_arrivals core_clk]} $tap clk_core_top_pad $register_target 3.0] before after
utl::info FLW 638 [format "top registers centred again from %.1f to %.1f ps (aim %.1f)" $before $after $register_target]
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Check the result on fresh extraction
annotate
foreach index {0 1 2 3} {
  utl::info FLW 633 [format "routed u_chan%d/core_clk at %.1f ps" $index [arrival [get_pins u_chan$index/core_clk]]]
}
set values [register_arrivals core_clk]
utl::info FLW 634 [format "routed top registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values]]

# Read the constraints again, with their derates
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
