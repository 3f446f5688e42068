# Channel scan chain stitching

set band_height 10.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Order flops in bands from the top, in a serpentine
proc chain_order {insts band_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {-int($y / ($band_height * $dbu))}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Collect the scan flops of one clock
proc scan_flops_of {clock_name} {
  set block [ord::get_db_block]
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Remove buffers and ties that are left driving nothing
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match TIE* $master_name]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Move an output port onto a net, dropping what drove it before
proc connect_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_dangling $old
  }
  $bterm connect $net
}

# Place the cells roughly, if no global placement has run yet
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Stitch chain 0 on core_clk and chain 1 on rx_clk
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain clock_name} {0 core_clk 1 rx_clk} {
  set flops [chain_order [scan_flops_of $clock_name] $band_height $dbu]
  if {![llength $flops]} {
    utl::error FLW 931 "No scan flops on $clock_name for chain $chain."
  }

  # Feed the first flop from scan_in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }

  # Link each flop to the one before
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain${chain}_q$position"]
      $qn connect $previous_net
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # Add an inverter to a chain of odd length
  # ASAP7 scan flops have only QN, so every stage inverts. With the inverter scan_out shows
  # what scan_in sent.
  if {[llength $flops] % 2} {
    set last [lindex $flops end]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] "scan_out${chain}_inv"]
    [$inverter findITerm A] connect $previous_net
    set previous_net [odb::dbNet_create $block "scan_out${chain}_net"]
    [$inverter findITerm Y] connect $previous_net
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
  }

  connect_port "scan_out\[$chain\]" $previous_net
  utl::info FLW 932 "Chain $chain on $clock_name: [llength $flops] scan flops."
}
close $report
