# Clock gate balance, then the trunk's own balance and repair

global trunk gate_nets free_pins gated_pins

set block [ord::get_db_block]

# Walk a clock net down through buffers and inverters to its register clock pins
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Walk the same way, and return the nets
proc tree_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[output_iterm $inst] getNet]
        lappend nets $next
        lappend found $next
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Hang each bank on the nearest free register leaf, one level up and through a buffer of its own
# This is the trunk balance's own step, taken first so that no bank lands on a gated leaf.
set gated_leaves [dict create]
foreach name $gate_nets {
  foreach net [tree_nets [$block findNet $name]] {
    dict set gated_leaves [$net getName] 1
  }
}
set leaf_drivers [dict create]
foreach iterm [tree_sinks [[output_iterm [lindex $trunk(registers) end]] getNet]] {
  set net [$iterm getNet]
  if {[dict exists $leaf_drivers [$net getName]] || [dict exists $gated_leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  dict set leaf_drivers [$net getName] [list [$driver getInst] [iterm_xy $driver]]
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
set trunk(bank_pins) {}

# Time the tree without derates, as the clock budget is written
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Split the register tap's sinks into gated and free ones
set tap_net [[output_iterm [lindex $trunk(registers) end]] getNet]
set gated [dict create]
foreach name $gate_nets {
  set pins [lmap iterm [tree_sinks [$block findNet $name]] {sta_pin $iterm}]
  dict set gated $name $pins
}
set free_pins {}
foreach iterm [tree_sinks $tap_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend free_pins [sta_pin $iterm]
}
proc free_target {} {
  mean [lmap pin $::free_pins {arrival $pin}]
}
proc gate_mean {pins} {
  mean [lmap pin $pins {arrival $pin}]
}
set free_arrivals [lmap pin $free_pins {arrival $pin}]
utl::info FLW 961 [format "free registers on the tap: %d at %.1f ps mean, %.1f to %.1f ps" [llength $free_pins] \
  [free_target] [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals]]

# Bring the latest gated bank and the free registers together
# The gates hang on a branch of their own off the tap's input, so pads in front of the tap move only
# the free registers, and pads in front of the gates' feed move every gated bank.
proc latest_gate {} {
  tcl::mathfunc::max {*}[lmap pins $::gated_pins {gate_mean $pins}]
}
set ::gated_pins [dict values $gated]
set ::estimate {estimate_parasitics -placement}
set gate_tolerance 3.0
set tap [lindex $trunk(registers) end]
set latest [latest_gate]
if {$latest > [free_target]} {
  lassign [pad_branch {free_target} $tap [iterm_xy [$tap findITerm A]] [expr {$latest - $gate_tolerance}] \
    $gate_tolerance free_tap_pad] count value
  utl::info FLW 966 [format "free registers at %.1f ps after %d pads, latest gated bank at %.1f ps" $value $count $latest]
} else {
  lassign [pad_branch {latest_gate} $trunk(gates) [iterm_xy [$trunk(gates) findITerm A]] \
    [expr {[free_target] - $gate_tolerance}] $gate_tolerance clk_core_gates_pad] count value
  utl::info FLW 966 [format "latest gated bank at %.1f ps after %d pads, free registers at %.1f ps" $value $count \
    [free_target]]
}

# Pad each gate's clock pin up to the free registers
set target [free_target]
set pad_total 0
foreach name $gate_nets {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  set ::gate_pins [dict get $gated $name]
  set load [sta_pin [$gate findITerm CLK]]
  set location [iterm_xy [$gate findITerm CLK]]
  set pads {}
  set pad_name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_pad
  while {[gate_mean $::gate_pins] < $target - $gate_tolerance && [llength $pads] < 24} {
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $::pad_cell -load_pins [list $load] \
      -location $location -buffer_name $pad_name -net_name ${pad_name}_net]]
    lappend pads $pad
    set load [sta_pin [$pad findITerm A]]
    {*}$::estimate
  }
  if {[llength $pads]} {
    size_pads {gate_mean $::gate_pins} [lreverse [lrange $pads end-1 end]] $target
  }
  set_dont_touch [sta::db_to_sta_inst $gate]
  incr pad_total [llength $pads]
  utl::info FLW 962 [format "%s on %s with %d pads: %d registers at %.1f ps" [$gate getName] \
    [[[sta::sta_to_db_pin $load] getNet] getName] [llength $pads] [llength $::gate_pins] [gate_mean $::gate_pins]]
}
set target [free_target]
set spread [lmap name $gate_nets {expr {[gate_mean [dict get $gated $name]] - $target}}]
if {[llength $spread]} {
  utl::info FLW 964 [format "gated banks %.1f to %.1f ps from the free registers at %.1f ps, after %d pads" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $pad_total]
}

source [file join [file dirname [info script]] clock_balance.tcl]

# Pad the end of chain 1 at its port
# In shift the chain's cfg_clk registers see scan_clk about 65 ps ahead of the mean register arrival
# that the port's budget counts from, and flat timing read its hold 8.8 ps short at FF. The path has
# the whole cfg_clk period for setup.
set chain_end [[$block findBTerm {scan_out[1]}] getNet]
set pads {}
foreach count {1 2} {
  lappend pads [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::db_to_sta_net $chain_end] \
    -buffer_name scan_out1_hold -net_name scan_out1_hold_net]
}
foreach pad $pads {
  set_dont_touch $pad
}
detailed_placement
utl::info FLW 967 "Padded scan_out\[1\] with two buffers."

