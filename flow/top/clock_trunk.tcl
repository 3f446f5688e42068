# Clock trunk and lane bundles

# The flow sources each hook inside a procedure, so what the balance step reads is global
global trunk core_mux

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# Insert a chain of buffers in front of the loads, placed at the points from the loads back
# towards the driver, and return the buffers from the driver's end
proc add_chain {loads points cell name} {
  set chain {}
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    set chain [linsert $chain 0 $inst]
    set loads [list [sta_pin [$inst findITerm A]]]
  }
  return $chain
}

# Spread points evenly along a path of corners, at most step microns apart, ending on the last corner
proc points_along {corners step} {
  set segments {}
  set total 0.0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    lappend segments [list $start $end $length]
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $step)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$total * $k / $count}]
    foreach segment $segments {
      lassign $segment start end length
      if {$distance <= $length + 1e-6 || $segment eq [lindex $segments end]} {
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 1.0}]
        lappend points [list [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $share}] \
          [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $share}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return $points
}

# Find the clocks behind their scan muxes
lassign [mux_output core_clk] core_mux core_net
lassign [mux_output cfg_clk] cfg_mux cfg_net
set mux_xy [iterm_xy [output_iterm $core_mux]]
utl::info FLW 602 "core_clk enters at [format {%.1f %.1f} {*}$mux_xy] um on net [$core_net getName]"

# Sort the core clock's sinks
set partition_pins [dict create]
set bank_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "tdec_chan"} {
    regexp {u_chan(\d)$} [[$iterm getInst] getName] -> index
    dict set partition_pins $index $iterm
  } elseif {[$master isBlock]} {
    lappend bank_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
utl::info FLW 603 "core_clk: [dict size $partition_pins] partitions, [llength $bank_pins] banks, [llength $register_pins] registers"

# Hang the banks off the register tree later
# The tree builder puts macros on a tree of their own that runs ahead of the registers, so the bank
# clock pins are taken off now and joined to the nearest register leaf after the tree.
set trunk(bank_pins) {}
foreach iterm $bank_pins {
  lappend trunk(bank_pins) [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

# Set the trunk cells and spacing
set trunk_cell BUFx12f_ASAP7_75t_SL
set pad_cell BUFx2_ASAP7_75t_L
set repeater_step 80.0

# Place the root buffer beside the mux
lassign $mux_xy mux_x mux_y
set root_xy [list [expr {$mux_x + 4.0}] $mux_y]
set root [insert_buffer -buffer_cell $trunk_cell -net [sta::db_to_sta_net $core_net] \
  -location $root_xy -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk(root) [sta::sta_to_db_inst $root]

# Run a spine along the channel to the farthest partition, and tap the others off it
# Each of the nearer partitions gets one buffer at its pin, fed from the last spine buffer before
# it. The balance step pads every branch but the spine's to the spine's arrival.
set far_index -1
set far_x -1.0
dict for {index iterm} $partition_pins {
  set x [lindex [iterm_xy $iterm] 0]
  if {$x > $far_x} {
    set far_x $x
    set far_index $index
  }
}
set far_iterm [dict get $partition_pins $far_index]
lassign [iterm_xy $far_iterm] pin_x pin_y
set corners [list $root_xy [list [lindex $root_xy 0] $pin_y] [list $pin_x $pin_y]]
set spine [add_chain [list [sta_pin $far_iterm]] [lreverse [points_along $corners $repeater_step]] \
  $trunk_cell clk_core_spine]
set trunk(partitions) [dict create $far_index [list u_chan$far_index/core_clk {}]]
set trunk(spine) $spine

dict for {index iterm} $partition_pins {
  if {$index == $far_index} continue
  lassign [iterm_xy $iterm] pin_x pin_y
  set feed $trunk(root)
  foreach inst $spine {
    if {[microns [lindex [$inst getLocation] 0]] < $pin_x} {
      set feed $inst
    }
  }
  set tap [lindex [add_chain [list [sta_pin $iterm]] [list [list $pin_x [expr {$pin_y + 1.0}]]] $trunk_cell \
    clk_core_chan$index] 0]
  set input [$tap findITerm A]
  $input disconnect
  $input connect [[output_iterm $feed] getNet]
  dict set trunk(partitions) $index [list u_chan$index/core_clk $tap]
}
utl::info FLW 604 "core_clk spine of [llength $spine] buffers to u_chan$far_index, taps for the other partitions"

# Run a branch to the tap of the top's own registers, at their centre
set sum_x 0.0
set sum_y 0.0
foreach iterm $register_pins {
  lassign [iterm_xy $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set tap_xy [list [expr {$sum_x / [llength $register_pins]}] [expr {$sum_y / [llength $register_pins]}]]
set tap [add_chain [lmap iterm $register_pins {sta_pin $iterm}] [list $tap_xy] $trunk_cell clk_core_tap]
set tap_net [[output_iterm [lindex $tap 0]] getNet]
set corners [list $root_xy [list [lindex $tap_xy 0] [lindex $root_xy 1]] $tap_xy]
set points [lrange [lreverse [points_along $corners $repeater_step]] 1 end]
set chain [concat [add_chain [list [sta_pin [[lindex $tap 0] findITerm A]]] $points $trunk_cell clk_core_top] $tap]
set trunk(registers) $chain
utl::info FLW 605 "top register tap at [format {%.1f %.1f} {*}$tap_xy] um, [llength $chain] buffers ahead of the tree"

# Buffer cfg_clk behind its mux
set cfg_xy [iterm_xy [output_iterm $cfg_mux]]
set cfg_root [insert_buffer -buffer_cell $trunk_cell -net [sta::db_to_sta_net $cfg_net] \
  -location [list [expr {[lindex $cfg_xy 0] + 4.0}] [lindex $cfg_xy 1]] -buffer_name clk_cfg_root -net_name clk_cfg_tap]
set trunk(cfg_root) [sta::sta_to_db_inst $cfg_root]
set cfg_tap_net [[output_iterm $trunk(cfg_root)] getNet]

# Remove the buffers that earlier steps put behind a port, so that a structure of its own can be built
proc strip_buffers {net} {
  set found 1
  while {$found} {
    set found 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out_net [[output_iterm $inst] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      set found 1
      break
    }
  }
}

# Buffer scan_clk to the partitions and the two muxes
# In the shift mode scan_clk reaches the partitions' rx chains through these branches and every
# other register through the muxes, so the branches are balanced like the core_clk ones.
set scan_net [[$block findBTerm scan_clk] getNet]
strip_buffers $scan_net
set scan_xy [iterm_xy [lindex [$scan_net getITerms] 0]]
set scan_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell \
  -net [sta::db_to_sta_net $scan_net] -location $scan_xy \
  -buffer_name clk_scan_root -net_name clk_scan_trunk]]
set scan_root_xy [iterm_xy [output_iterm $scan_root]]
set trunk(scan) [dict create]
foreach iterm [[[output_iterm $scan_root] getNet] getITerms] {
  if {![regexp {u_chan(\d)$} [[$iterm getInst] getName] -> index]} continue
  lassign [iterm_xy $iterm] pin_x pin_y
  set corners [list $scan_root_xy [list [lindex $scan_root_xy 0] $pin_y] [list $pin_x $pin_y]]
  set points [lreverse [points_along $corners $repeater_step]]
  dict set trunk(scan) $index [add_chain [list [sta_pin $iterm]] $points $trunk_cell clk_scan_chan$index]
}

# Rebuild each lane as a matched bundle
# Every input of a lane and its rx_clk get the same buffers at the same distances, so data and
# clock keep their relation to the partition pins. The placement's own port buffers are removed
# first, and the bundle is kept from later repair.

set lane_cell BUFx4f_ASAP7_75t_L
set trunk(lanes) [dict create]
dict for {index iterm} $partition_pins {
  set partition [$iterm getInst]
  set bundle [list rx_clk$index rx_clk lane${index}_valid lane_valid lane${index}_sop lane_sop]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend bundle "lane${index}_data\[$bit\]" "lane_data\[$bit\]"
  }
  set buffers {}
  foreach {port pin} $bundle {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    strip_buffers $net
    set pin_iterm [$partition findITerm $pin]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set port_xy [list [microns $port_x] [microns $port_y]]
    lassign [iterm_xy $pin_iterm] pin_x pin_y
    # Step off the notch into the rows below its floor, then go to the partition pin
    set entry_y [expr {min([lindex $port_xy 1], $pin_y + 6.0)}]
    set corners [list $port_xy [list [lindex $port_xy 0] $entry_y] [list $pin_x $entry_y]]
    set points [lreverse [points_along $corners 70.0]]
    set label [string map {[ "" ] ""} $pin]
    set chain [add_chain [list [sta_pin $pin_iterm]] $points $lane_cell lane${index}_$label]
    foreach inst $chain {
      lappend buffers $inst
      set_dont_touch [sta::db_to_sta_net [[output_iterm $inst] getNet]]
    }
    set_dont_touch [sta::db_to_sta_net $net]
  }
  foreach inst $buffers {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
  dict set trunk(lanes) $index $buffers
  utl::info FLW 606 "lane $index bundle: [llength $buffers] buffers on 11 nets"
}

# Keep the trunk as built
foreach inst [concat $trunk(root) $trunk(spine) $trunk(registers) $trunk(cfg_root) [join [dict values $trunk(scan)]] \
    [join [lmap {index entry} $trunk(partitions) {lindex $entry 1}]]] {
  set_dont_touch [sta::db_to_sta_inst $inst]
}

# Build trees on the register tap and cfg_clk only
set wire_rc_layer M5
set_wire_rc -clock -layer $wire_rc_layer
# The tree builder's own options, such as a skew bound, come from the tool settings.
set ::env(CTS_ARGS) [list -clk_nets [list [$tap_net getName] [$cfg_tap_net getName]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf $trunk_cell \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none {*}$::env(TOP_CTS_TOOL_ARGS)]
