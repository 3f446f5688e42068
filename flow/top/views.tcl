# Top hand-off views

set corner $env(TOP_CORNER)
set out $env(TOP_OUT)
set kit $env(FLOW_HOME)/platforms/asap7

# Read the cells of one corner, the banks and the partition's model of the same corner
# Each corner has a session of its own, or the fast model takes the slow clock-to-output.
# The releases are those of the platform, since SIMPLE_RVT_FF has a second one.
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $env(TOP_CHAN_LIB)
read_db $env(TOP_DB)

# Read the constraints against the built tree
# This copy has no set_driving_cell, which would count the port's driver into every arc.
set ::clock_tree_built 1
read_sdc $env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
puts "Writing the $corner parasitics"
write_spef $out/tdec_top_$corner.spef
read_spef $out/tdec_top_$corner.spef

# Write the timing model
puts "Writing the $corner timing model"
write_timing_model -library_name tdec_top_$corner $out/tdec_top_$corner.lib
if {$corner ne "SS"} {
  exit
}

# Write the netlist once
puts "Writing the netlist"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/tdec_top.v

# Take the notch from the floorplan's figures
# The final database no longer has the notch's placement blockage.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
lassign $env(TOP_NOTCH) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
if {$notch_x <= [$die xMin] || $notch_x >= [$die xMax] || $notch_y <= [$die yMin] || $notch_y >= [$die yMax]} {
  error "the notch corner lies outside the die"
}
puts [format "notch from (%.3f, %.3f) um" [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Reach recorded for a layer, 0 if none
proc depth {depths layer} {
  expr {[dict exists $depths $layer] ? [dict get $depths $layer] : 0}
}

# Measure how far each layer's metal reaches into the notch
# A shape that crosses the notch's side moves the side, and one that crosses its floor the floor,
# whichever moves less.
proc reach {layer box} {
  upvar ::notch_x notch_x ::notch_y notch_y ::side side ::floor floor
  set across_side [expr {[$box xMax] - $notch_x}]
  set across_floor [expr {[$box yMax] - $notch_y}]
  if {$across_side <= 0 || $across_floor <= 0} {
    return
  }
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    error "a $layer shape lies inside the notch at ([$box xMin], [$box yMin])"
  }
  if {$across_side <= $across_floor} {
    dict set side $layer [expr {max([depth $side $layer], $across_side)}]
  } else {
    dict set floor $layer [expr {max([depth $floor $layer], $across_floor)}]
  }
}
set side {}
set floor {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          reach [[$via_box getTechLayer] getName] $via_box
        }
      } else {
        reach [[$box getTechLayer] getName] $box
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      reach [[$via getBottomLayer] getName] $shape
      reach [[$via getTopLayer] getName] $shape
    } else {
      reach [[$shape getTechLayer] getName] $shape
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "instance [$inst getName] reaches into the notch"
  }
}
dict for {layer depth} $side {
  puts "$layer reaches [expr {double($depth) / $dbu}] um across the notch's side"
}
dict for {layer depth} $floor {
  puts "$layer reaches [expr {double($depth) / $dbu}] um across the notch's floor"
}

# Make the supply pins the straps of the top supply layer, where the bumps land
# The grid's own pins are slivers at the die edge, which no bump reaches.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set top_layer ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ($top_layer eq "" || [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel])} {
        set top_layer [$box getTechLayer]
      }
    }
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  puts "$name pin: $count [$top_layer getName] straps"
}

# Take the floorplan's routing obstructions off the notch, so that only layers with metal are blocked
# Pad carries no metal of the top and stays open for the bumps on the M9 straps.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Write the abstract with every used layer blocked, then cut the notch out of each obstruction
# An obstruction over the notch would keep the packet engine out, so each layer is blocked over
# the L alone, grown by as far as its own metal reaches into the notch.
set whole $out/tdec_top.whole.lef
write_abstract_lef -bloat_occupied_layers $whole
set input [open $whole]
set output [open $out/tdec_top.lef w]
set in_obstruction 0
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set corner_x [expr {($notch_x + [depth $side $layer]) / double($dbu)}]
    set corner_y [expr {($notch_y + [depth $floor $layer]) / double($dbu)}]
    puts $output [format "     RECT  %s %s %s %.3f ;" $x0 $y0 $x1 $corner_y]
    puts $output [format "     RECT  %s %.3f %.3f %s ;" $x0 $corner_y $corner_x $y1]
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $whole
puts "Wrote the abstract $out/tdec_top.lef"
