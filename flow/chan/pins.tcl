# Channel pin placement

set pin_layer M5
set pin_pitch 0.288
set end_margin 2.016

# Expand a bus into its bits, highest first
proc bits_of {bus} {
  set names {}
  foreach port [get_ports -quiet "${bus}\[*\]"] {
    regexp {\[(\d+)\]$} [get_name $port] -> index
    lappend names [list $index [get_name $port]]
  }
  if {![llength $names]} {
    utl::error FLW 911 "No port matches $bus."
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $names] {lindex $entry 1}]
}

# List the core_clk side, from the left end
set left_order [list scan_clk scan_mode scan_en {*}[bits_of scan_in] {*}[bits_of scan_out] \
  core_rst_n core_clk \
  csr_req csr_we {*}[bits_of csr_addr] {*}[bits_of csr_wdata] csr_ack {*}[bits_of csr_rdata] \
  {*}[bits_of seg_credit] \
  quad_ready quad_valid {*}[bits_of quad_data]]

# List the lane side, up to the right end
# rx_clk sits in the middle of the ten lane inputs, so clock and data wires stay alike.
set right_order [list rx_rst_n \
  lane_sop {lane_data[7]} {lane_data[6]} {lane_data[5]} {lane_data[4]} \
  rx_clk \
  {lane_data[3]} {lane_data[2]} {lane_data[1]} {lane_data[0]} lane_valid]

# Check that every port has its place
set listed [concat $left_order $right_order]
foreach port [get_ports *] {
  if {[get_name $port] ni $listed} {
    utl::error FLW 912 "Port [get_name $port] has no place on the top edge."
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Place the core_clk side on the top edge
set x [expr {$die_x0 + $end_margin}]
foreach name $left_order {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y1] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
utl::info FLW 913 [format "The core_clk pins end at x = %.3f um." $x]

# Place the lane side on the top edge
set x [expr {$die_x1 - $end_margin - ([llength $right_order] - 1) * $pin_pitch}]
foreach name $right_order {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_y1] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
