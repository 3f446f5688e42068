# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops into the top's chains by their clock
set chain_of_clock {core_clk 0 cfg_clk 1}
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $chain_of_clock $clocks]} {
    utl::error FLW 511 "[$inst getName] is clocked by '$clocks', which has no chain"
  }
  dict lappend members [dict get $chain_of_clock $clocks] $inst
}

# Order a chain in bands from the top down, alternating direction, so that neighbours in the chain are near
proc serpentine {insts band} {
  set rows [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {-int($y / $band)}] [list $x $inst]
  }
  set order {}
  set rightward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set rightward [expr {!$rightward}]
  }
  return $order
}

# Find the net behind an input port, past a port buffer
proc port_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Drive an output port from a net, past a port buffer, and drop the tie cell it had
proc drive_port {block name net} {
  set port_net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    set input [$block findBTerm $name]
  }
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Stitch each chain from its scan input to its scan output
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain insts} $members {
  set order [serpentine $insts [expr {10 * $dbu}]]
  set previous [port_input_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_q$position"]
      $output connect $previous
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # Restore the polarity of an odd chain, since every scan flop inverts
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "scan_out${chain}_inv"]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out${chain}_net"]
    [$inverter findITerm Y] connect $previous
    $inverter setLocation {*}[[lindex $order end] getLocation]
    $inverter setPlacementStatus PLACED
  }

  drive_port $block "scan_out\[$chain\]" $previous
  utl::info FLW 512 "Chain $chain: [llength $order] scan flops."
}
close $report

# Give the partitions' scan_en pins a repeated branch of their own from the port
# Inside a partition scan_en reaches every scan flop, which takes about 570 ps of its 1,000 ps bound
# at SS. The partition's timing view cannot show that share under -ignore_clock_latency, so the
# top's share is kept short by hand: BUFx12f repeaters every 60 um along the channel between the
# rows, where every partition has its scan_en pin, each pin on the stop nearest it. The branch is
# left alone by the repair steps.
set scan_en_port [$block findBTerm scan_en]
set dbu [$block getDbUnitsPerMicron]
set channel_y [expr {round(168.2 * $dbu)}]
set scan_en_stops {3.0 60.0 120.0 180.0 240.0 300.0 360.0 420.0}
set scan_en_pins [dict create]
foreach index {0 1 2 3} {
  set pin [[$block findInst u_chan$index] findITerm scan_en]
  set pin_x [expr {[[$pin getBBox] xMin] / double($dbu)}]
  set nearest [lindex [lsort -real -index 1 [lmap stop $scan_en_stops {list $stop [expr {abs($stop - $pin_x)}]}]] 0 0]
  dict lappend scan_en_pins $nearest $pin
}
set previous [$scan_en_port getNet]
set stage 0
foreach stop $scan_en_stops {
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_en_branch$stage]
  [$repeater findITerm A] connect $previous
  set previous [odb::dbNet_create $block scan_en_branch${stage}_net]
  [$repeater findITerm Y] connect $previous
  $repeater setLocation [expr {round($stop * $dbu)}] $channel_y
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  if {[dict exists $scan_en_pins $stop]} {
    foreach pin [dict get $scan_en_pins $stop] {
      $pin disconnect
      $pin connect $previous
    }
  }
  incr stage
}
for {set index 0} {$index < $stage} {incr index} {
  [$block findNet scan_en_branch${index}_net] setDoNotTouch 1
}
utl::info FLW 513 "scan_en: the four partition pins on a branch of $stage repeaters along the channel"
