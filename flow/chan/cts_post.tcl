# Channel clock tree completion

set block [ord::get_db_block]

# Follow a clock net up through buffers to its port
# Returns the port name, or nothing behind a gate, a mux or an odd count of inverters.
proc clock_port_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$inversions % 2 ? "" : [[lindex $bterms 0] getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Tell whether a net reaches a register clock pin
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the ungated leaf buffers of each clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![feeds_registers $net]} {
    continue
  }
  set port [clock_port_of $net]
  if {$port ne ""} {
    dict lappend leaves $port [list $inst {*}[$inst getLocation]]
  }
}

# Give each SRAM clock pin a leaf buffer of its own
# The new buffer copies the nearest leaf buffer and hangs on the same parent net, so the SRAM
# sees the registers' clock edge without the long wire of a shared leaf.
set sram_count 0
foreach entry $::chan_sram_clocks {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set port [clock_port_of [$block findNet $net_name]]
  if {$port eq "" || ![dict exists $leaves $port]} {
    utl::error FLW 942 "No ungated leaf of $net_name for $inst_name."
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves $port] {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$sram_count"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm disconnect
  $iterm connect $sram_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s clock from a copy of %s, whose driver stood %.1f um away" $inst_name \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr sram_count
}
global_connect
detailed_placement

# Pad the core_clk root
# The tree alone reaches the registers about 12 ps ahead of the insertion budget. A buffer
# between the pin and the root delays every sink alike, so skew stays as it is.
set root_port [$block findBTerm core_clk]
set pin_box [[lindex [$root_port getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad_x [expr {double([$pin_box xMin]) / $dbu}]
set pad_y [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]
insert_buffer -net [[$root_port getNet] getName] -buffer_cell $::env(CHAN_CLOCK_PAD) \
  -location [list $pad_x $pad_y] -buffer_name clkpad_core_clk -net_name clknet_pad_core_clk
detailed_placement
utl::info FLW 949 "Padded the core_clk root with $::env(CHAN_CLOCK_PAD)."

# Gather the lane capture flops on one leaf
# The ten flops must see one clock edge within 25 ps, so they share the leaf that holds most of them.
set capture {}
foreach inst [$block getInsts] {
  if {[string match u_lane_rx.cap_* [$inst getName]]} {
    lappend capture $inst
  }
}
if {[llength $capture] != 10} {
  utl::error FLW 944 "Expected 10 lane capture flops, found [llength $capture]."
}
set counts {}
foreach inst $capture {
  dict incr counts [[[$inst findITerm CLK] getNet] getName]
}
set shared [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
foreach inst $capture {
  set iterm [$inst findITerm CLK]
  if {[[$iterm getNet] getName] ne $shared} {
    $iterm disconnect
    $iterm connect [$block findNet $shared]
  }
}
utl::info FLW 945 "Lane capture flops on $shared ([dict size $counts] leaves before)."

# Read the constraints again, now against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair timing at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
