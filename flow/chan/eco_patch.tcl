# Channel functional ECO

set reports $env(ECO_REPORTS)
file mkdir $reports

# Read the routed database at SS
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the patch's cones
set eco_gates {}
set eco_sinks {}
source $env(ECO_CONES)
puts "Patch: [llength $eco_gates] gates for [llength $eco_sinks] changed register inputs"

# Take out the fillers, keeping their masters for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && [lsearch -exact $fill_masters $master] < 0} {
    lappend fill_masters $master
  }
}
remove_fillers

# Hold every start cell where it stands
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Find a routed net by name
proc routed_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "The routed database has no net $name."
  }
  return $net
}

# Create the patch's nets and gates
set new_nets [dict create]
set new_insts {}
set touched [dict create]
foreach gate $eco_gates {
  lassign $gate name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master "eco_$name"]
  lappend new_insts $inst
  foreach {pin kind net_name} $connections {
    if {$kind eq "new"} {
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [odb::dbNet_create $block "eco_net_[string map {[ _ ] _ . _ $ _} $net_name]"]
      }
      set net [dict get $new_nets $net_name]
    } else {
      set net [routed_net $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Move each changed register input onto the patch's net
set old_inputs {}
foreach sink $eco_sinks {
  lassign $sink inst_name pin kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "No register $inst_name."
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$kind eq "new"} {
    set net [dict get $new_nets $net_name]
  } else {
    set net [routed_net $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
  lappend old_inputs $old_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$net getName] $net
}

# Remove the gates left without loads, back through their inputs
set removed {}
set queue {}
foreach net $old_inputs {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)} $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend queue [$input_net getName]
      dict set touched [$input_net getName] $input_net
    }
  }
  lappend removed "[$driver getName] $master"
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "Removed [llength $removed] gates left without loads"
foreach line $removed {
  puts "  removed $line"
}

# Drop nets that lost every pin
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Place each new gate at the middle of the cells it connects to
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    utl::error FLW 964 "No place found for [$inst getName]."
  }
}

# Legalize the new gates alone, and keep repair to them and the nets that they touch
proc hold_start_cells {block start_status touched hold} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} {
      continue
    }
    $inst setDoNotTouch $hold
    if {$hold && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {!$hold} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
hold_start_cells $block $start_status $touched 1
detailed_placement

# Size and buffer the new gates against the clock, with every start cell held, from the cells
# that the flow's repairs may use
# The synthesized cones carry no placement, and the longest runs from a context read through
# eight new gates into a segment flag.
set_dont_use $env(ECO_DONT_USE)
set ::clock_tree_built 1
read_sdc $env(ECO_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -sequence {size buffer vt_swap} -skip_placing_again \
  -copy_registers off
report_worst_slack -max -digits 1
detailed_placement
hold_start_cells $block $start_status $touched 0
global_connect

# Collect the new cells and the nets they touch
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "New cells: [llength $new_insts]"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "Placed %s (%s) at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Drop the old wires of every net whose pins changed
set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets to reroute: $rerouted"

# Reroute
global_route -end_incremental
detailed_route -output_drc $reports/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1

# Refill and connect the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# Count the router's markers
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_patch_drc.rpt]]]
puts "Router check after the patch: $markers markers"

# Write the database and its DEF
write_db $env(ECO_OUT_DB)
write_def $env(ECO_OUT_DEF)
