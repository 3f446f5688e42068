# Top floorplan

# Share these with the procedures below, since the flow sources this file inside a procedure
global notch_x notch_y track

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snap down or up to a grid, in microns
proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {round($steps * $grid * 1000) / 1000.0}
}

# Find the partitions and the tile-line banks
set partitions [dict create]
set named_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tdec_chan" && [regexp {u_chan(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend named_banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $named_banks] {lindex $entry 1}]
if {[dict size $partitions] != 4 || [llength $banks] != 4} {
  utl::error FLW 501 "expected 4 partitions and 4 banks, found [dict size $partitions] and [llength $banks]"
}

# Read the outline and the partition size
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set chan_master [[dict get $partitions 0] getMaster]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $chan_width $chan_height]

# Derive the notch and the partition corners
set notch_x [snap [expr {0.6 * $die_width}] $site_width]
set notch_y [snap [expr {0.55 * $die_height}] $row_height up]
set upper_y [expr {$die_height - $chan_height}]
set lower_top $chan_height
set chan1_x 0.0
set chan0_x [snap [expr {$chan_width + 12.0}] $site_width]
set chan3_x [expr {$die_width - $chan_width}]
set chan2_x [snap [expr {$chan3_x - 12.0 - $chan_width}] $site_width up]
puts [format "notch from (%.3f, %.3f) um, upper row at y %.3f um" $notch_x $notch_y $upper_y]

# Place the partitions
# Their outer edges lie on the die's edges, outside the inset core, which the macro placer refuses,
# so it gets the die as its area while it places them.
set inset_core [$block getCoreArea]
$block setCoreArea $die

# The upper row is mirrored so that its pins face the channel between the rows. The placer puts
# each partition on the pin tracks, so a channel that comes out over 12 um is narrowed by a track.
proc place_partition {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc channel {left right} {
  microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
}

place_partition [dict get $partitions 1] $chan1_x $upper_y MX
place_partition [dict get $partitions 0] $chan0_x $upper_y MX
while {[channel [dict get $partitions 1] [dict get $partitions 0]] > 12.0} {
  set chan0_x [expr {$chan0_x - 0.048}]
  place_partition [dict get $partitions 0] $chan0_x $upper_y MX
}
place_partition [dict get $partitions 3] $chan3_x 0.0 R0
place_partition [dict get $partitions 2] $chan2_x 0.0 R0
while {[channel [dict get $partitions 2] [dict get $partitions 3]] > 12.0} {
  set chan2_x [expr {$chan2_x + 0.048}]
  place_partition [dict get $partitions 2] $chan2_x 0.0 R0
}
set chan0_x [microns [[[dict get $partitions 0] getBBox] xMin]]
set chan2_x [microns [[[dict get $partitions 2] getBBox] xMin]]
$block setCoreArea $inset_core

# Place the banks in a row under the channel, pins facing the logic on their left
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_y [snap [expr {$lower_top - $bank_height - 10.0}] $row_height]
set bank_gap 24.0
set bank_x [expr {$chan2_x - 10.0 - 4 * $bank_width - 3 * $bank_gap}]
foreach inst $banks {
  place_macro -macro_name [$inst getName] -location [list [snap $bank_x $site_width] $bank_y] -orientation R0
  $inst setPlacementStatus FIRM
  set bank_x [expr {$bank_x + $bank_width + $bank_gap}]
}

# Rebuild the rows where the top's own cells go
# Rows are kept only in the L's corner, the channel between the rows and the strip under the notch floor,
# because the 12 um channels between partitions are too narrow for taps. They stay inside the core,
# which is inset from the die, and end the same inset below the notch floor.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set notch_inset [microns [$core yMin]]
proc row_span {y} {
  upvar chan2_x chan2_x lower_top lower_top upper_y upper_y notch_y notch_y chan0_x chan0_x
  upvar chan_width chan_width core_left core_left core_right core_right notch_inset notch_inset
  if {$y < $lower_top} {
    return [list $core_left $chan2_x]
  } elseif {$y < $upper_y} {
    return [list $core_left $core_right]
  } elseif {$y < $notch_y - $notch_inset} {
    return [list [expr {$chan0_x + $chan_width}] $core_right]
  }
  return {}
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set count 0
dict for {origin_y orient} $row_orient {
  set bottom [microns $origin_y]
  set low [row_span $bottom]
  set high [row_span [expr {$bottom + $row_height - 0.001}]]
  if {![llength $low] || ![llength $high]} continue
  set left [snap [expr {max([lindex $low 0], [lindex $high 0])}] $site_width up]
  set right [snap [expr {min([lindex $low 1], [lindex $high 1])}] $site_width]
  set sites [expr {int(floor(($right - $left) / $site_width + 1e-6))}]
  if {$sites < 1} continue
  odb::dbRow_create $block ROW_$count $site [units $left] $origin_y $orient HORIZONTAL $sites [$site getWidth]
  incr count
}
puts "rows $count"

# Block the notch for placement and for routing on every layer
# The routing obstructions start 0.1 um inside the notch, so that the lane pins on its edges keep their spacing.
set notch [list [units $notch_x] [units $notch_y] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
set inset [units 0.1]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {[lindex $notch 0] + $inset}] [expr {[lindex $notch 1] + $inset}] \
      [$die xMax] [$die yMax]
  }
}

# Place a column or row of pins, in microns along the edge
proc place_edge_pins {names layer edge start pitch direction} {
  set position $start
  foreach name $names {
    switch $edge {
      left   { set location [list 0.25 $position]; set size {0.5 0.024} }
      bottom { set location [list $position 0.25]; set size {0.024 0.5} }
      notch_side  { set location [list [expr {$::notch_x - 0.25}] $position]; set size {0.5 0.024} }
      notch_floor { set location [list $position [expr {$::notch_y - 0.25}]]; set size {0.024 0.5} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $direction * $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pair each lane port with its partition pin, ordered along the partition's edge
proc lane_pins {lane partition} {
  set pairs {}
  foreach {port pin} [list rx_clk$lane rx_clk rx_rst${lane}_n rx_rst_n lane${lane}_valid lane_valid \
      lane${lane}_sop lane_sop] {
    lappend pairs [list $port $pin]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pairs [list "lane${lane}_data\[$bit\]" "lane_data\[$bit\]"]
  }
  set placed {}
  foreach pair $pairs {
    set iterm [$partition findITerm [lindex $pair 1]]
    lappend placed [list [lindex $pair 0] [microns [lindex [$iterm getAvgXY] 1]]]
  }
  return [lsort -real -index 1 $placed]
}

# Track grids of the pin layers
set m4_offset 0.012
set m5_offset 0.012
set track 0.048
proc on_track {value offset} {
  expr {$offset + [snap [expr {$value - $offset}] $::track]}
}

# Place the clock entry, scan, register port and reset down the left edge, the clock near the channel
# core_rst_n goes lowest, next to the AXI valid outputs that it clears directly.
set left_pins [concat core_clk scan_clk scan_mode scan_en [bus scan_in 10] [bus scan_out 10] \
  cfg_clk cfg_rst_n reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] core_rst_n]
set start [on_track [expr {$upper_y - 1.0}] $m4_offset]
place_edge_pins $left_pins M4 left $start [expr {25 * $track}] -1

# Place the AXI master on the bottom edge of the L's corner, the valid outputs nearest the corner
set axi_pins [concat axi_awvalid axi_wvalid axi_bready axi_awready axi_wready axi_bvalid [bus axi_bresp 2] \
  [bus axi_bid 4] [bus axi_awid 4] [bus axi_awaddr 32] [bus axi_awlen 8] [bus axi_awsize 3] \
  [bus axi_awburst 2] [bus axi_awcache 4] [bus axi_awprot 3] axi_wlast [bus axi_wstrb 16] [bus axi_wdata 128]]
set axi_pitch [expr {$track * floor(($chan2_x - 6.0) / [llength $axi_pins] / $track)}]
place_edge_pins $axi_pins M5 bottom [on_track 3.0 $m5_offset] $axi_pitch 1

# Place lanes 1 and 0 up the notch's vertical edge from its corner, lane 0 above
# Going up the edge the pins follow their partition's pins from right to left, so the wires do not cross.
set lane_pitch [expr {16 * $track}]
set start [on_track [expr {$notch_y + 1.0}] $m4_offset]
foreach lane {1 0} {
  set names [lreverse [lmap pair [lane_pins $lane [dict get $partitions $lane]] {lindex $pair 0}]]
  place_edge_pins $names M4 notch_side $start $lane_pitch 1
  set start [on_track [expr {$start + [llength $names] * $lane_pitch + 2.0}] $m4_offset]
}

# Place lanes 2 and 3 on the notch floor, each pin straight above its partition pin
foreach lane {2 3} {
  foreach pair [lane_pins $lane [dict get $partitions $lane]] {
    lassign $pair name x
    place_pin -pin_name $name -layer M5 -location [list [on_track $x $m5_offset] [expr {$notch_y - 0.25}]] \
      -pin_size {0.024 0.5}
  }
}
