# Channel clock leaf ECO

set reports $env(CHAN_REPORTS)
set sink_pin {g_engine[1].u_engine.u_post.quant_luma[1]$_DFF_P_/CLK}

read_db $env(CHAN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the leaf that clocks the sink
set sink_name [string range $sink_pin 0 [expr {[string last / $sink_pin] - 1}]]
set sink [$block findInst $sink_name]
if {$sink eq "NULL"} {
  utl::error FLW 960 "No instance $sink_name."
}
set sink_term [$sink findITerm [file tail $sink_pin]]
set leaf_net [$sink_term getNet]
set leaf_driver [[$leaf_net getFirstOutput] getInst]
set parent_net [[$leaf_driver findITerm A] getNet]
set parent_driver [$parent_net getFirstOutput]
lassign [$sink_term getAvgXY] found sink_x sink_y
lassign [[$leaf_driver findITerm Y] getAvgXY] found leaf_x leaf_y
set leaf_master [$leaf_driver getMaster]
puts [format "Leaf %s: %s (%s), %d loads, %.1f um of wire, sink %.1f um from the driver" \
  [$leaf_net getName] [$leaf_driver getName] [$leaf_master getName] \
  [expr {[llength [$leaf_net getITerms]] - 1}] [expr {double([[$leaf_net getWire] getLength]) / $dbu}] \
  [expr {(abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)) / $dbu}]]
puts "Parent [$parent_net getName] from [[$parent_driver getInst] getName]"

# Take out the fillers, keeping their masters for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && [lsearch -exact $fill_masters $master] < 0} {
    lappend fill_masters $master
  }
}
remove_fillers

# Note where every cell stands before legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Split the sink off onto a leaf of its own
# The sink sits across two SRAMs from the other loads of its leaf, and the long branch alone sets
# its slew, so a larger driver does not help. A copy of the leaf buffer beside the old one, hung
# on the parent net, gives the sink a direct branch of its own. The channel between the SRAMs has
# no rows, so the buffer cannot go halfway.
set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_0]
set eco_net [odb::dbNet_create $block clknet_eco_0]
$eco_net setSigType CLOCK
[$buffer findITerm A] connect $parent_net
[$buffer findITerm Y] connect $eco_net
$sink_term disconnect
$sink_term connect $eco_net
lassign [$leaf_driver getLocation] buffer_x buffer_y
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
puts [format "Placed clkbuf_eco_0 (%s) near (%.1f, %.1f) um" [$leaf_master getName] \
  [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]
# Upsize the clock gates that a grade names, as pairs of gate and master
set touched [list $parent_net $leaf_net $eco_net]
set gate_sizes [expr {[info exists env(CHAN_GATE_SIZES)] ? $env(CHAN_GATE_SIZES) : ""}]
foreach {gate_name master_name} $gate_sizes {
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $gate_name} {
      set gate $inst
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$gate eq "NULL" || $master eq "NULL"} {
    utl::error FLW 961 "No clock gate $gate_name or no master $master_name."
  }
  puts "Gate $gate_name: [[$gate getMaster] getName] to $master_name"
  $gate swapMaster $master
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
detailed_placement
global_connect

# Collect the nets to reroute: the three clock nets, the gates' nets and those of any cell that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
puts "Legalization moved $moved cells, [llength $touched] nets to reroute"

# Drop the old wires of those nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Reroute
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Refill and connect the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# Report the new leaves
foreach net [list $leaf_net $eco_net] {
  puts [format "Leaf %s: %d loads, %.1f um of wire" [$net getName] [expr {[llength [$net getITerms]] - 1}] \
    [expr {double([[$net getWire] getLength]) / $dbu}]]
}

# Count the router's markers
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_drc.rpt]]]
puts "Router check after the ECO: $markers markers"

# Write the database and its DEF
write_db $env(CHAN_OUT_DB)
write_def $env(CHAN_OUT_DEF)
