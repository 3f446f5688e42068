# Channel floorplan check

# Placement may add up to six points of buffers to the 54% of the floorplan.
set util_range {52.0 60.0}
set halo 2.0
set short_row 14.0
set row_height 0.27
set pin_clearance 10.0
set signal_pin_layer M5
set supply_pin_layer M6
set top_layer_number 6
set chain_clocks {0 core_clk 1 rx_clk}
set macro_count {fakeram_256x128 4 fakeram7_64x256 2}

# Read the placed DEF
set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
             fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/$lef.lef
}
read_def $env(CHAN_DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

# Print a finding and count it
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Convert database units to um
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Read the outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Check utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set util [expr {100.0 * $cell_area / $core_area}]
puts [format "Utilization %.1f%%" $util]
lassign $util_range util_min util_max
if {$util < $util_min || $util > $util_max} {
  fail [format "utilization %.1f%% lies outside %.0f to %.0f%%" $util $util_min $util_max]
}

# Check macro count, orientation and edges
set found {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
dict for {name count} $macro_count {
  if {![dict exists $found $name] || [dict get $found $name] != $count} {
    fail "expected $count of $name, found [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]"
  }
}

set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$name is turned by 90 degrees ($orient)"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [dict get $boxes $name] x0 y0 x1 y1

  # A gap to the core edge is either too thin for a row or long enough for rows with taps
  # Macros sit up to one M4 pitch off the core edge, so that their pins lie on tracks.
  foreach {side gap} [list left [expr {$x0 - $core_x0}] bottom [expr {$y0 - $core_y0}] \
                           right [expr {$core_x1 - $x1}] top [expr {$core_y1 - $y1}]] {
    if {$gap < -0.001} {
      fail "$name lies outside the core on its $side"
    } elseif {$gap >= $row_height && $gap < $short_row} {
      fail [format "%s leaves %.2f um of short rows on its %s" $name $gap $side]
    }
  }

  # The pin edge is the left edge in R0 and MX, the right edge in MY and R180
  if {$orient in {R0 MX}} {
    set pin_x $x0
    set facing -1
  } else {
    set pin_x $x1
    set facing 1
  }
  set room [expr {$facing < 0 ? $pin_x - $core_x0 : $core_x1 - $pin_x}]
  dict for {other other_box} $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $other_box ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set distance [expr {$facing < 0 ? $pin_x - $ox1 : $ox0 - $pin_x}]
    if {$distance >= 0 && $distance < $room} {
      set room $distance
    }
  }
  if {$room < $pin_clearance} {
    fail [format "%s faces its pins into %.2f um of room" $name $room]
  }
}

# Check that no two macros overlap
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  dict for {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {[string compare $name $other] < 0 && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "$name overlaps $other"
    }
  }
}

# Check that every cell and macro has its supplies connected
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$unpowered < 5} {
        fail "[$inst getName] has its [[$iterm getMTerm] getName] pin unconnected"
      }
      incr unpowered
    }
  }
}
if {$unpowered > 5} {
  fail "[expr {$unpowered - 5}] more supply pins are unconnected"
}

# Check that each supply grid is one connected piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail "the $net grid is not connected"
  }
}

# Check that no cell lies in a macro halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  dict for {name macro_box} $boxes {
    lassign $macro_box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# Check pin sides and layers
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name has a shape on $layer"
        }
        continue
      }
      if {$layer ne $signal_pin_layer} {
        fail "pin $name is on $layer, not $signal_pin_layer"
      }
      if {abs([um [$box yMax]] - $die_y1) > 0.001} {
        fail [format "pin %s is not on the top edge (y = %.3f)" $name [um [$box yMax]]]
      }
      dict set pins $name [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    }
  }
  if {!$supply && ![dict exists $pins $name]} {
    fail "pin $name is not placed"
  }
}

# Check the pin groups
# Lane and rx pins belong at the right end of the top edge, all others at its left end.
set order [lmap entry [lsort -real -index 1 [lmap {name x} $pins {list $name $x}]] {lindex $entry 0}]
set lane_group {}
set left_group {}
foreach name $order {
  if {[regexp {^(lane_|rx_)} $name]} {
    lappend lane_group $name
  } else {
    lappend left_group $name
  }
}
set left_end [expr {[dict get $pins [lindex $left_group end]]}]
set lane_start [expr {[dict get $pins [lindex $lane_group 0]]}]
if {$left_end > 0.4 * $die_x1} {
  fail [format "the left pin group reaches x = %.1f um, past 40%% of the width" $left_end]
}
if {$lane_start < 0.8 * $die_x1} {
  fail [format "the lane pin group starts at x = %.1f um, before 80%% of the width" $lane_start]
}
set bundle [lsearch -all -inline -regexp $lane_group {^(lane_|rx_clk$)}]
set clock_at [lsearch $bundle rx_clk]
if {[llength $bundle] != 11 || $clock_at != 5} {
  fail "rx_clk is not in the middle of the ten lane pins ($bundle)"
}
set first [lsearch $order [lindex $bundle 0]]
if {[lrange $order $first [expr {$first + 10}]] ne $bundle} {
  fail "the lane bundle is not contiguous"
}

# Check that each bus runs in one piece, highest bit first
# rx_clk splits lane_data on purpose, so the lane bundle has its own rule above.
set buses {}
foreach name $order {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
  }
}
dict for {bus indexes} $buses {
  if {$indexes ne [lsort -integer -decreasing $indexes]} {
    fail "bus $bus is not in order"
  }
  if {$bus eq "lane_data"} {
    continue
  }
  set first [lsearch $order "$bus\\\[[lindex $indexes 0]\\\]"]
  set piece [lrange $order $first [expr {$first + [llength $indexes] - 1}]]
  if {[llength [lsearch -all -inline -glob $piece "$bus\\\[*"]] != [llength $indexes]} {
    fail "bus $bus is split by other pins"
  }
}

# Check that no supply wire lies above M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Trace the clock port that reaches a clock pin, through buffers, inverters, gates and muxes
proc clock_sources {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* {set inputs CLK}
      BUF* - INV* - CKINV* - HB* {set inputs A}
      AO22* {set inputs {A1 B1}}
      default {set inputs {}; lappend sources "?$master"}
    }
    foreach pin $inputs {
      lappend sources {*}[clock_sources [$inst findITerm $pin]]
    }
  }
  return [lsort -unique $sources]
}

# Find what a chain net feeds next, through the buffers and inverters that repair put in
proc chain_step {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

# Check the scan chains
# Each clock domain has one chain, every scan flop is on one, and no synchronizer is.
set on_chain {}
foreach {chain clock} $chain_clocks {
  set length 0
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set step {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set step [chain_step [$bterm getNet]]
  }
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "$name is on a chain twice"
      break
    }
    dict set on_chain $name $chain
    incr length
    set sources [clock_sources [$inst findITerm CLK]]
    if {$clock ni $sources || [llength [lsearch -all -inline -not $sources scan_clk]] != 1} {
      fail "$name on chain $chain is clocked from $sources"
    }
    if {[regexp {(^|\.)stage\\?\[} $name]} {
      fail "synchronizer flop $name is on chain $chain"
    }
    set step [chain_step [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  puts "Chain $chain on $clock: $length scan flops"
}

# Plain flops are synchronizer stages or spare flops, whose D is tied low
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  } elseif {[string match DFFHQN* $master] && ![regexp {(^|\.)stage\\?\[} [$inst getName]]} {
    if {[tied_low [$inst findITerm D]]} {
      incr spare_flops
    } else {
      fail "plain flop [$inst getName] is no synchronizer stage"
    }
  }
}
if {$spare_flops} {
  puts "Spare flops with D tied low: $spare_flops"
}

if {$failures} {
  puts "Floorplan check failed with $failures findings."
  exit 1
}
puts "Floorplan check passed."
