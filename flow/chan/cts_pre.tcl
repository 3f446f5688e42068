# Channel clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off core_clk
# The tree builder would put them on a macro tree of their own, clocked far ahead of the
# registers. They go back onto the register tree once it stands.
set ::chan_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::chan_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 941 "Took [llength $::chan_sram_clocks] SRAM clock pins off their nets."

# Size up the clock gates
# The RTL's ICGx1 in RVT adds about 40 ps to every gated branch, and the tree is balanced to
# the slowest branch, so the gates become ICGx2 in SLVT to keep insertion in its budget.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
utl::info FLW 946 "Sized $sized clock gates to ICGx2_ASAP7_75t_SL."

# Move the rx_clk scan mux to the rx_clk pin
# Global placement pulls the mux toward the scan_clk pin at the far end of the top edge, which
# sends the lane clock twice across the block. Beside the rx_clk pin it feeds the lane tree
# directly, and only the shift clock takes the long way.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set mux_x [expr {[$pin_box xMin] - 2 * $dbu}]
set mux_y [expr {[$core yMax] - 2 * $dbu}]
foreach name {u_lane_clk_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 947 "No instance $name for the rx_clk scan mux."
  }
  $inst setLocation $mux_x $mux_y
}
detailed_placement
utl::info FLW 948 [format "Moved the rx_clk scan mux to (%.1f, %.1f) um." \
  [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
