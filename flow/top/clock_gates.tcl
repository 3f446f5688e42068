# Clock trunk with gated register banks

global trunk gate_nets

source [file join [file dirname [info script]] clock_trunk.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split a list of sinks by halves along the longer side until each part holds at most limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $limit] \
    [split_sinks [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $limit]
}

# Find the clock gates on the register tap
set tap_name [[[output_iterm [lindex $trunk(registers) end]] getNet] getName]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    utl::error FLW 951 "Clock gate [$inst getName] has an open clock pin."
  }
  if {[$clock_net getName] ne $tap_name} {
    utl::error FLW 952 "Clock gate [$inst getName] hangs on [$clock_net getName], not on the register tap."
  }
  lappend gates $inst
}

# Clone each large gate over its bank, and place every gate at the centre of its registers
# A bank of several hundred registers across a channel slice needs a deep tree behind its gate, which
# then can't meet the free registers. Parts of at most 128 registers keep each gated tree to a leaf
# level or two. The RTL's ICGx1 in RVT adds about 40 ps, so every gate is an ICGx2 in SLVT, as in the
# partition.
set bank_limit 128
set gate_nets {}
foreach inst $gates {
  $inst swapMaster $gate_master
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$inst findITerm GCLK]]
  if {![llength $sinks]} {
    utl::error FLW 953 "Clock gate [$inst getName] drives no register."
  }
  set part 0
  foreach group [split_sinks $sinks $bank_limit] {
    if {$part == 0} {
      set gate $inst
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$part"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend gate_nets [$net getName]
    incr part
  }
}
# Feed the gates from a branch of their own beside the register tap
# On the register tree, the gates' pins and wires slowed the nets above the free registers by tens of
# ps. A buffer off the tap's input drives them instead, through a tree of its own. A fork buffer
# ahead of both takes the tap's name, because the routed clock ECO pads in front of the buffer of that
# name, and the free registers and the gated banks must move together there.
set tap [lindex $trunk(registers) end]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clk_core_gates]
set feed_net [odb::dbNet_create $block clk_core_gates_net]
$feed_net setSigType CLOCK
[$feed findITerm A] connect [[$tap findITerm A] getNet]
[$feed findITerm Y] connect $feed_net
foreach name $gate_nets {
  set pin [[[[$block findNet $name] getFirstOutput] getInst] findITerm CLK]
  $pin disconnect
  $pin connect $feed_net
}
lassign [$tap getLocation] tap_x tap_y
$feed setLocation [expr {$tap_x + round(4.0 * $dbu)}] $tap_y
$feed setPlacementStatus PLACED
unset_dont_touch [sta::db_to_sta_inst $tap]
set fork [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [list [sta_pin [$tap findITerm A]] [sta_pin [$feed findITerm A]]] \
  -location [list [microns $tap_x] [expr {[microns $tap_y] + 2.0}]] -buffer_name clk_core_tap_fork -net_name clk_core_fork_net]]
$tap rename free_tap
foreach inst [list $tap $feed $fork] {
  set_dont_touch [sta::db_to_sta_inst $inst]
}
set trunk(gates) $feed
set trunk(fork) $fork

detailed_placement
utl::info FLW 954 "[llength $gates] clock gates on the register tap, [llength $gate_nets] after cloning, placed at their banks."

# Build a tree on the gates' feed and on every gated net as well
set index [lsearch -exact $::env(CTS_ARGS) -clk_nets]
set arguments $::env(CTS_ARGS)
lset arguments [expr {$index + 1}] [concat [lindex $arguments [expr {$index + 1}]] clk_core_gates_net $gate_nets]
set ::env(CTS_ARGS) $arguments
