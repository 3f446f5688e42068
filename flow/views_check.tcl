# Abstract and netlist of one level, read back in the router

set level $env(VIEWS_LEVEL)
set kit $env(FLOW_HOME)/platforms/asap7
set failed 0

proc fail {message} {
  puts "FAIL: $message"
  set ::failed 1
}

# Read the technology, the cells, the macros inside the level and the level's own abstract
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $env(VIEWS_MACRO_LEFS) {
  read_lef $lef
}
read_lef $env(VIEWS_LEF)

# Link the netlist
read_verilog $env(VIEWS_NETLIST)
link_design $level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "netlist $level: [llength [$block getInsts]] instances, $macros of them macros, [llength [$block getBTerms]] ports"

# Match the abstract's pins with the netlist's ports
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the abstract has no macro $level"
  exit 1
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $shapes]} {
    fail "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getSigType]
    set layers [lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]]
    puts "supply pin $name ([$mterm getSigType]): [llength $shapes] shapes on $layers"
    if {$layers ne $env(VIEWS_SUPPLY_LAYER)} {
      fail "supply pin $name is on $layers, not $env(VIEWS_SUPPLY_LAYER)"
    }
    continue
  }
  incr signals
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name is no port of the netlist"
  } elseif {[$bterm getIoType] ne [$mterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the netlist"
  }
}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    fail "port [$bterm getName] has no pin in the abstract"
  }
}
foreach use {POWER GROUND} {
  if {$use ni $supplies} {
    fail "the abstract has no $use pin"
  }
}
puts [format "abstract %s: %.3f x %.3f um, %d signal pins" $level $width $height $signals]

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Area of a union of rectangles, over the grid of their edges
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {boxes region} {
  lassign $region rx0 ry0 rx1 ry1
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $rx0)}]
    set y0 [expr {max($y0, $ry0)}]
    set x1 [expr {min($x1, $rx1)}]
    set y1 [expr {min($y1, $ry1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  return $clipped
}

# Outline of the level: the whole macro, or an L where a notch is cut from the upper right corner
set macro_width [$master getWidth]
set macro_height [$master getHeight]
if {$env(VIEWS_NOTCH) eq ""} {
  set outline [list [list 0 0 $macro_width $macro_height]]
  set notch {}
} else {
  lassign $env(VIEWS_NOTCH) notch_x notch_y
  set notch_x [expr {round($notch_x * $dbu)}]
  set notch_y [expr {round($notch_y * $dbu)}]
  set outline [list [list 0 0 $macro_width $notch_y] [list 0 $notch_y $notch_x $macro_height]]
  set notch [list $notch_x $notch_y $macro_width $macro_height]
}
set outline_area [union_area $outline]

# Check that every blocked layer covers the outline and leaves the notch free
# Metal may reach up to 0.1 um into the notch, where the top's own routing obstruction starts.
set inset [expr {round(0.1 * $dbu)}]
set reaches {}
dict for {layer boxes} $obstructions {
  set covered [union_area [clip $boxes [list 0 0 $macro_width $macro_height]]]
  set inside [expr {[union_area [concat {*}[lmap part $outline {clip $boxes $part}]]] / $outline_area}]
  if {$inside < 1.0 - 1e-9} {
    fail [format "the $layer obstruction covers %.2f%% of the outline" [expr {100 * $inside}]]
  }
  if {[llength $notch]} {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set reach_x 0
    set reach_y 0
    foreach box [clip $boxes $notch] {
      lassign $box x0 y0 x1 y1
      if {$y1 - $y0 < $x1 - $x0} {
        set reach_y [expr {max($reach_y, $y1 - $notch_y0)}]
      } else {
        set reach_x [expr {max($reach_x, $x1 - $notch_x0)}]
      }
    }
    set blocked [union_area [clip $boxes [list [expr {$notch_x0 + $inset}] [expr {$notch_y0 + $inset}] $notch_x1 $notch_y1]]]
    if {$blocked > 0} {
      fail [format "the $layer obstruction blocks %.3f um2 of the notch beyond 0.1 um from its edges" \
        [expr {$blocked / $dbu / $dbu}]]
    }
    dict set reaches $layer [list $reach_x $reach_y]
  }
}
puts "obstructions on [dict size $obstructions] layers: [dict keys $obstructions]"
if {![dict size $obstructions]} {
  fail "the abstract has no obstructions"
}

# Check that no pin lies in the notch
if {[llength $notch]} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMax] > $notch_x + $inset && [$shape yMax] > $notch_y + $inset} {
          fail "pin [$mterm getName] has a shape in the notch"
        }
      }
    }
  }
  set deepest_x [tcl::mathfunc::max 0 {*}[lmap {layer reach} $reaches {lindex $reach 0}]]
  set deepest_y [tcl::mathfunc::max 0 {*}[lmap {layer reach} $reaches {lindex $reach 1}]]
  puts [format "notch from (%.3f, %.3f) um: the obstructions reach %.3f um past its side and %.3f um past its floor" \
    [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] \
    [expr {double($deepest_x) / $dbu}] [expr {double($deepest_y) / $dbu}]]
}

if {$failed} {
  puts "views_check $level: FAIL"
  exit 1
}
puts "views_check $level: pass"
