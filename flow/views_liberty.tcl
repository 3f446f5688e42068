# Timing models of one level, read back in the timer

set level $env(VIEWS_LEVEL)
set failed 0

# Read each corner's model and report its cell
foreach corner {SS TT FF} {
  set library [file join $env(VIEWS_DIR) ${level}_$corner.lib]
  read_liberty $library
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    puts "FAIL: $library holds no cell $level in a library ${level}_$corner"
    set failed 1
    continue
  }
  set report [file join $env(VIEWS_WORK) ${level}_$corner.cell.rpt]
  report_lib_cell ${level}_$corner/$level > $report
  set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
  set arcs 0
  foreach arc_set [[lindex $cells 0] timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  puts "model ${level}_$corner: [llength $pins] pins, $arcs timing arcs, reported in $report"
  if {!$arcs} {
    puts "FAIL: ${level}_$corner has no timing arcs"
    set failed 1
  }
}

if {$failed} {
  puts "views_liberty $level: FAIL"
  exit 1
}
puts "views_liberty $level: pass"
