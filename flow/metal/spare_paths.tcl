# Paths through the used spares

set corner $env(METAL_CORNER)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the layout at the corner, and its extracted wires
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $env(METAL_MACRO_LIBS) {
  read_liberty $lib
}
read_db $env(METAL_DB)
set ::clock_tree_built 1
read_sdc $env(METAL_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Report the worst setup and hold path through each spare's output
set metal_gates {}
set metal_moves {}
source $env(METAL_PLAN)
set summary [open $env(METAL_REPORT) w]
foreach gate $metal_gates {
  lassign $gate spare out_pin net_name
  set pin [get_pins $spare/$out_pin]
  set line "$corner $spare $net_name"
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      utl::error FLW 977 "No $delay path through $spare/$out_pin."
    }
    append line [format " %s %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
  puts $summary $line
  puts $line
}
close $summary
report_checks -through [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] -path_delay min_max \
  -group_path_count 20 -digits 1 > $env(METAL_REPORT).paths
