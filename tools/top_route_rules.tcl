# Router rules for the trunk and the lane bundles

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Keep the clock trunks and their pads on M6 and M7
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|scan|cfg)_} [$inst getName]] && ![string match clk_core_tap* [$inst getName]]} {
    lappend trunk_nets [sta::db_to_sta_net [output_net $inst]]
  }
}
set_net_routing -layers M6-M7 $trunk_nets
utl::info FLW 701 "[llength $trunk_nets] trunk nets on M6-M7"

# Match the wire lengths of each lane's eleven nets, stage by stage from the port, on one pair of layers
# The nets also keep three times the spacing, because a net in the middle of a tight bundle
# carried twice the load of one at its edge, which spread lane 1 by 27 ps.
create_ndr -name lane_bundle -spacing *3
foreach lane {0 1 2 3} {
  set ports [list rx_clk$lane lane${lane}_valid lane${lane}_sop]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "lane${lane}_data\[$bit\]"
  }
  set stages [dict create]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set stage 0
    while {$net ne "NULL"} {
      dict lappend stages $stage [sta::db_to_sta_net $net]
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match lane${lane}_* [[$iterm getInst] getName]]} {
          set next [output_net [$iterm getInst]]
        }
      }
      set net $next
      incr stage
    }
  }
  dict for {stage nets} $stages {
    set_net_routing -layers M4-M5 -match_length 1.0 $nets
    foreach net $nets {
      assign_ndr -ndr lane_bundle -net [get_full_name $net]
    }
  }
  utl::info FLW 702 "lane $lane: [dict size $stages] stages of [llength [dict get $stages 0]] matched nets"
}
