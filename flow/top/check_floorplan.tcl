# Top floorplan check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TOP_CHAN_LEF)
read_def $::env(TOP_CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.5

proc um {value} {
  expr {$value / double($::dbu)}
}

proc check {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc near {value target} {
  expr {abs($value - $target) <= $::tolerance}
}

# Read the outline and the partitions
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdec_chan" && [regexp {u_chan(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
check [expr {[dict size $partitions] == 4}] "four partitions u_chan0 to u_chan3"
set master [[dict get $partitions 0] getMaster]
set chan_width [um [$master getWidth]]
set chan_height [um [$master getHeight]]

# Check the outline against the partition: W = (2a + 24) / 0.6, H = 2b + 12
check [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die starts at the origin"
check [near $width [expr {(2 * $chan_width + 24) / 0.6}]] [format "die width %.3f um from a = %.3f um" $width $chan_width]
check [near $height [expr {2 * $chan_height + 12}]] [format "die height %.3f um from b = %.3f um" $height $chan_height]

# Check that the notch is blocked for placement and on every routing layer, and left empty
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMax]] >= $width - 0.01 && [um [$box yMax]] >= $height - 0.01} {
    set notch [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
check [llength $notch] "the notch has a hard placement blockage at the upper right corner"
if {![llength $notch]} {
  set notch [list $width $height $width $height]
}
lassign $notch notch_x notch_y
check [expr {[near $notch_x [expr {0.6 * $width}]] && [near $notch_y [expr {0.55 * $height}]]}] \
  [format "notch from (%.3f, %.3f) um, planned (%.3f, %.3f)" $notch_x $notch_y [expr {0.6 * $width}] [expr {0.55 * $height}]]
proc covers_notch {box} {
  lassign $::notch x0 y0 x1 y1
  expr {[um [$box xMin]] <= $x0 + 0.2 && [um [$box yMin]] <= $y0 + 0.2 &&
        [um [$box xMax]] >= $x1 - 0.01 && [um [$box yMax]] >= $y1 - 0.01}
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers_notch [$obstruction getBBox]]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    check [expr {[$layer getName] in $blocked_layers}] "notch is blocked on [$layer getName]"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $notch_x + 0.01 && [um [$box yMax]] > $notch_y + 0.01} {
    incr intruders
  }
}
check [expr {$intruders == 0}] "no instance in the notch ($intruders found)"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $notch_x + 0.01 && [um [$box yMax]] > $notch_y + 0.01} {
    incr rows_inside
  }
}
check [expr {$rows_inside == 0}] "no row in the notch ($rows_inside found)"

# Check the partitions' corners and orientations
set expected [dict create \
  1 [list 0 [expr {$height - $chan_height}] MX] \
  0 [list [expr {$chan_width + 12}] [expr {$height - $chan_height}] MX] \
  2 [list [expr {$width - 2 * $chan_width - 12}] 0 R0] \
  3 [list [expr {$width - $chan_width}] 0 R0]]
dict for {index place} $expected {
  lassign $place x y orient
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  check [expr {[near [um [$box xMin]] $x] && [near [um [$box yMin]] $y]}] \
    [format "u_chan%d at (%.3f, %.3f) um, planned (%.3f, %.3f)" $index [um [$box xMin]] [um [$box yMin]] $x $y]
  check [expr {[$inst getOrient] eq $orient}] "u_chan$index orientation [$inst getOrient], planned $orient"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "u_chan$index is fixed"
}

# Check the channels between partitions and the strip beside the notch
proc gap {left right axis} {
  set a [[dict get $::partitions $left] getBBox]
  set b [[dict get $::partitions $right] getBBox]
  if {$axis eq "x"} {
    return [um [expr {[$b xMin] - [$a xMax]}]]
  }
  return [um [expr {[$b yMin] - [$a yMax]}]]
}
foreach {left right axis name} {1 0 x "u_chan1 to u_chan0" 2 3 x "u_chan2 to u_chan3" 2 0 y "lower to upper row"} {
  set value [gap $left $right $axis]
  check [expr {$value >= 0 && $value <= 12.0 + 1e-3}] [format "channel %s %.3f um, at most 12" $name $value]
}
set strip [expr {$notch_x - [um [[[dict get $partitions 0] getBBox] xMax]]}]
check [expr {$strip > 11.0 && $strip <= 12.0 + 1e-3}] [format "strip between u_chan0 and the notch %.3f um" $strip]

# Check that no macro is turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
    check 0 "[$inst getName] is turned to [$inst getOrient]"
  }
}
check 1 "no macro turned by 90 degrees"

# Find each pin's centre and layer
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]
}

proc on_side {name side} {
  set place [pin_place $name]
  if {![llength $place]} {
    return 0
  }
  lassign $place x y layer
  switch $side {
    left   { expr {$x < 1.0 && $y < $::height - $::chan_height} }
    bottom { expr {$y < 1.0 && $x < [um [[[dict get $::partitions 2] getBBox] xMin]]} }
    notch_side  { expr {abs($x - $::notch_x) < 1.0 && $y > $::notch_y} }
    notch_floor { expr {abs($y - $::notch_y) < 1.0 && $x > $::notch_x} }
  }
}

# Check the pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(lane|rx_clk|rx_rst)(\d)} $name -> kind lane]} {
    set side [expr {$lane < 2 ? "notch_side" : "notch_floor"}]
  } elseif {[string match axi_* $name]} {
    set side bottom
  } else {
    set side left
  }
  if {![on_side $name $side]} {
    lappend misplaced $name
  }
}
check [expr {![llength $misplaced]}] "pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# Check the lane order and the clock in the middle of each lane's ten pins
proc lane_span {lane} {
  set along [expr {$lane < 2 ? 1 : 0}]
  set values {}
  foreach name [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat lane${lane}_data \[ $bit \]}] \
      lane${lane}_valid lane${lane}_sop] {
    lappend values [lindex [pin_place $name] $along]
  }
  set clock [lindex [pin_place rx_clk$lane] $along]
  set below 0
  foreach value $values {
    if {$value < $clock} {
      incr below
    }
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $clock $below
}
foreach lane {0 1 2 3} {
  lassign [lane_span $lane] low high clock below
  check [expr {$below == 5}] "rx_clk$lane has five of its lane's ten pins on each side"
  dict set spans $lane [list $low $high]
}
check [expr {[lindex [dict get $spans 0] 0] > [lindex [dict get $spans 1] 1]}] "lane 0 above lane 1 on the vertical edge"
check [expr {[lindex [dict get $spans 2] 1] < [lindex [dict get $spans 3] 0]}] "lane 2 left of lane 3 on the floor"
foreach lane {2 3} {
  set xs {}
  foreach iterm [[dict get $partitions $lane] getITerms] {
    if {[regexp {^(lane_|rx_clk$|rx_rst_n$)} [[$iterm getMTerm] getName]]} {
      lappend xs [um [lindex [$iterm getAvgXY] 1]]
    }
  }
  lassign [dict get $spans $lane] low high
  check [expr {$low >= [tcl::mathfunc::min {*}$xs] - 1.0 && $high <= [tcl::mathfunc::max {*}$xs] + 1.0}] \
    "lane $lane pins above u_chan$lane's lane pins"
}

# Check the routing layers: signals up to M7 and the supply mesh on M8 and M9
set top_signal 7
set too_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place [$bterm getName]]
  if {[llength $place] && [regexp {^M(\d)$} [lindex $place 2] -> level] && $level > $top_signal} {
    lappend too_high [$bterm getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[regexp {^M(\d)$} [[$shape getTechLayer] getName] -> level] && $level > $top_signal} {
      lappend too_high [$net getName]
      break
    }
  }
}
check [expr {![llength $too_high]}] "no signal above M7 ([llength $too_high] found)"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {"M8" in $layers && "M9" in $layers}] "$net_name has straps on M8 and M9"
}

# Check the scan chains: every scan flop stitched, no synchronizer stage on a chain, both top chains out
set open_inputs 0
set synchronizers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
  if {[regexp {(^|\.)stage\\?\[} [$inst getName]]} {
    incr synchronizers
  }
}
check [expr {$open_inputs == 0}] "every scan flop has its scan input stitched ($open_inputs open)"
check [expr {$synchronizers == 0}] "no synchronizer stage on a chain ($synchronizers found)"
foreach chain {0 1} {
  set driven 0
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
  }
  check $driven "scan_out\[$chain\] is driven by its chain"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
