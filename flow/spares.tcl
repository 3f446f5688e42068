# Spare cells

# Each cluster holds these cells, inputs tied low by its own tie cell. The gates are dont_touch,
# so that repair leaves them alone. The flops sit on the main clock net and stay free, because
# the tree builder refuses a dont_touch sink.
set spare_gates {INVx2 INVx2 BUFx4f NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1 AO22x1}
set spare_flops {DFFHQNx1 DFFHQNx1}
set spare_vt L
set clusters $::env(SPARE_CLUSTERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the main clock net: the one that reaches the most flop clock pins
set clock_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr clock_sinks [$net getName]
  }
}
set clock_net_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_sinks] 0]
set clock_net [$block findNet $clock_net_name]
puts "Spare flops go on clock net $clock_net_name ([dict get $clock_sinks $clock_net_name] flops)"

# Collect the keep-out boxes: every macro and partition with the level's margin
set margin [expr {int($::env(SPARE_MARGIN) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc spare_site_free {x y rows blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 + 5000 && $x <= $x1 - 5000} {
      return 1
    }
  }
  return 0
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lay a grid over the core, finer until it holds enough free points, then take them evenly
set core [$block getCoreArea]
set points {}
for {set pitch 60} {$pitch >= 5} {incr pitch -1} {
  set step [expr {$pitch * $dbu}]
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[spare_site_free $x $y $rows $blocked]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $clusters} {
    break
  }
}
if {[llength $points] < $clusters} {
  utl::error FLW 941 "Only [llength $points] free points for $clusters spare clusters."
}
set chosen {}
for {set i 0} {$i < $clusters} {incr i} {
  lappend chosen [lindex $points [expr {int(($i + 0.5) * [llength $points] / $clusters)}]]
}

# Create each cluster around its point
set spare_count 0
set cluster 0
foreach point $chosen {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set offset [expr {[[$tie getMaster] getWidth]}]
  set index 0
  foreach cell [concat $spare_gates $spare_flops] {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      utl::error FLW 942 "No master ${cell}_ASAP7_75t_$spare_vt."
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    if {$cell ni $spare_flops} {
      $inst setDoNotTouch 1
    }
    set offset [expr {$offset + [$master getWidth]}]
    incr index
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
global_connect
utl::info FLW 943 "Placed $cluster spare clusters of [expr {$spare_count / $cluster}] cells and a tie, $spare_count spare cells."
