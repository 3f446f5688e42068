# Channel macro placement

# Order instances by the first index in their names
proc macro_index {name} {
  if {![regexp {\\?\[(\d+)\\?\]} $name -> index]} {
    utl::error FLW 901 "Macro $name carries no index in its name."
  }
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [macro_index [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Snap a position to the site grid
proc on_grid {value} {
  expr {round($value / 0.054) * 0.054}
}

# Find the payload buffers and context SRAMs
set buffers [macros_of fakeram_256x128]
set contexts [macros_of fakeram7_64x256]
if {[llength $buffers] != 4 || [llength $contexts] != 2} {
  utl::error FLW 902 "Expected 4 payload buffers and 2 context SRAMs, found [llength $buffers] and [llength $contexts]."
}

# Read the outline and the macro sizes
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / double($dbu)}]
set context_width [expr {[[[lindex $contexts 0] getMaster] getWidth] / double($dbu)}]
set context_height [expr {[[[lindex $contexts 0] getMaster] getHeight] / double($dbu)}]

# Macros stand apart by two row halos, so no short row is left between them.
set gap [expr {$::env(MACRO_ROWS_HALO_X) + $::env(MACRO_ROWS_HALO_Y)}]

# Split the free width into two engine channels
set macro_span [expr {2 * $context_width + 2 * $buffer_width + $gap}]
set channel [expr {($core_x1 - $core_x0 - $macro_span) / 2}]
utl::info FLW 903 [format "Engine channels are %.2f um wide." $channel]

set stacked_y [expr {$core_y0 + $context_height + $gap}]
set buffer1_x [on_grid [expr {$core_x0 + $context_width + $channel}]]
set buffer2_x [on_grid [expr {$buffer1_x + $buffer_width + $gap}]]

# Engine e reads buffers 2e and 2e+1 and context e. The SRAM pins sit on the left edge, so
# MY turns them to the right, and both columns face their pins into the engine channels.

# place_macro moves each macro up to one M4 pitch, so that its pins lie on their tracks. Placed
# exactly at the core edge, the pins fall between tracks and the router finds no access to them.

# Place engine 0's column at the left core corner
place_macro -macro_name [[lindex $contexts 0] getName] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $core_x0 $stacked_y] -orientation MY

# Place the middle pair back to back on the bottom edge
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $buffer1_x $core_y0] -orientation R0
place_macro -macro_name [[lindex $buffers 2] getName] -location [list $buffer2_x $core_y0] -orientation MY

# Place engine 1's column at the right core corner
# These stay off the site grid, since a gap of a few nm to the core edge would leave slivers of rows.
place_macro -macro_name [[lindex $contexts 1] getName] -location [list [expr {$core_x1 - $context_width}] $core_y0] -orientation R0
place_macro -macro_name [[lindex $buffers 3] getName] -location [list [expr {$core_x1 - $buffer_width}] $stacked_y] -orientation R0

# Fix the macros
foreach inst [concat $buffers $contexts] {
  $inst setPlacementStatus FIRM
  utl::info FLW 904 "[$inst getName] at [$inst getLocation] [$inst getOrient]"
}
