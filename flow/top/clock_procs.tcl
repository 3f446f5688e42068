# Clock structure procedures

# Share the pad settings with the procedures, since the flow sources its hooks inside a procedure
global pad_cell pad_sizes estimate

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the net that a clock port drives behind its scan mux
proc mux_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match AO22* [[$inst getMaster] getName]]} {
      return [list $inst [[output_iterm $inst] getNet]]
    }
  }
  utl::error FLW 601 "No scan mux behind $port."
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc register_arrivals {clock} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq $clock} {
      lappend values [arrival $pin]
    }
  }
  return $values
}

proc midrange {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

# Cells for delay pads, sized from the smallest LVT buffer up to the largest SLVT one
set pad_cell BUFx2_ASAP7_75t_SL
set pad_sizes {}
foreach vt {L SL} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f} {
    lappend pad_sizes BUFx${size}_ASAP7_75t_$vt
  }
}

# Size each pad in turn to bring the measure closest to the target
proc size_pads {measure pads target} {
  set value [eval $measure]
  foreach inst $pads {
    set pad [sta::db_to_sta_inst $inst]
    unset_dont_touch $pad
    set best_cell [get_name [lindex [get_lib_cells -of_objects $pad] 0]]
    set best_error [expr {abs($value - $target)}]
    foreach cell $::pad_sizes {
      replace_cell $pad $cell
      {*}$::estimate
      set error [expr {abs([eval $measure] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_cell $cell
      }
    }
    replace_cell $pad $best_cell
    set_dont_touch $pad
    {*}$::estimate
    set value [eval $measure]
  }
  return $value
}

# Pad a branch in front of its first buffer until the measure reaches the target, then size the
# last two pads
proc pad_branch {measure first location target tolerance name} {
  unset_dont_touch [sta::db_to_sta_inst $first]
  set load [sta_pin [$first findITerm A]]
  set pads {}
  set value [eval $measure]
  while {$value < $target - $tolerance && [llength $pads] < 24} {
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::pad_cell -load_pins [list $load] \
      -location $location -buffer_name $name -net_name ${name}_net]]
    lappend pads $inst
    set load [sta_pin [$inst findITerm A]]
    {*}$::estimate
    set value [eval $measure]
  }
  foreach inst [concat $first $pads] {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
  if {[llength $pads]} {
    set value [size_pads $measure [lreverse [lrange $pads end-1 end]] $target]
  }
  return [list [llength $pads] $value]
}

# Read the partition's own insertion behind a clock pin from its slow view, at the slew that the pin
# sees, the latest (max) or the earliest (min)
proc partition_latency {liberty pin slew {kind max}} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set section [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path.*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
  if {![regexp $pattern $section -> template values]} {
    utl::error FLW 614 "No ${kind}_clock_tree_path on $pin in $liberty."
  }
  set start [string first "lu_table_template($template)" $text]
  set start [expr {[string first {index_1("} $text $start] + 9}]
  set slews [string range $text $start [expr {[string first {"} $text $start] - 1}]]
  set slews [split $slews ,]
  set values [split $values ,]
  for {set k 1} {$k < [llength $slews] - 1} {incr k} {
    if {$slew <= [lindex $slews $k]} break
  }
  set low [lindex $slews [expr {$k - 1}]]
  set high [lindex $slews $k]
  set share [expr {($slew - $low) / double($high - $low)}]
  expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}
}

