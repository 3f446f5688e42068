# Metal-only ECO on spare cells

set out $env(METAL_OUT)
file mkdir $out

# Read the routed layout
set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef $env(METAL_LEFS) {
  read_lef $lef
}
read_def $env(METAL_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
set metal_gates {}
set metal_moves {}
source $env(METAL_PLAN)
puts "Plan: [llength $metal_gates] spare gates, [llength $metal_moves] changed nets"

# Look instances up by the names that the netlist prints
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc find_inst {name} {
  global inst_by_name
  if {![dict exists $inst_by_name $name]} {
    utl::error FLW 971 "No instance $name."
  }
  return [dict get $inst_by_name $name]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 972 "No net $name."
  }
  return $net
}

# Keep every cell's master, place and orientation to compare at the end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Rewire the spare gates: cut each input from its tie and connect the plan's nets
set changed [dict create]
foreach gate $metal_gates {
  lassign $gate inst_name out_pin net_name connections
  set inst [find_inst $inst_name]
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 973 "Net $net_name exists already."
  }
  set out_net [odb::dbNet_create $block $net_name]
  [$inst findITerm $out_pin] connect $out_net
  dict set changed $net_name $out_net
  foreach {pin input_name} $connections {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
      utl::error FLW 974 "$inst_name/$pin is not tied low by its cluster."
    }
    dict set changed [$tie getName] $tie
    $iterm disconnect
    set net [find_net $input_name]
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  puts "Spare $inst_name ([[$inst getMaster] getName]) drives $net_name"
}

# Move the changed sinks onto the new nets
foreach move $metal_moves {
  lassign $move net_name pins
  set net [find_net $net_name]
  foreach {inst_name pin} $pins {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    dict set changed [$old getName] $old
    $iterm disconnect
    $iterm connect $net
  }
}

# Drop the old wires of every changed net
foreach name [dict keys $changed] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to reroute: [llength [dict keys $changed]]"
set handle [open $out/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

# Check that no cell was added, removed, moved, flipped or resized
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr cells_changed
  }
}
if {$cells_changed > 0 || [llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 975 "$cells_changed cells changed."
}
puts "Cells added, removed, moved or resized: 0"

write_def $out/patched.def

# Hold every other net: its wires become special wires that the router leaves alone
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held"

# Route the changed nets on the level's own layers
set_routing_layers -signal $env(METAL_LAYERS)
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [llength [regexp -all -inline {violation type} [exec cat $out/route_drc.rpt]]]
puts "Router markers: $markers"

# Report each new wire
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts [format "Routed %s: %d pins, %.1f um" $name [llength [$net getITerms]] [expr {double($length) / $dbu}]]
}

write_def $out/scratch.def
