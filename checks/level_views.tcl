# Netlist and parasitics of one level

source [file dirname [info script]]/kit.tcl

set out $env(LEVEL_OUT)
set name $env(LEVEL_NAME)
file mkdir $out

# Read the layout
if {[info exists env(LEVEL_EXTRA_LEF)] && $env(LEVEL_EXTRA_LEF) ne ""} {
  read_lef $env(LEVEL_EXTRA_LEF)
}
read_def $env(LEVEL_DEF)

# Write the netlist without the physical-only cells
puts "Writing the netlist of $name"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$name.v

# Extract a routed layout, or estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "Extracting the parasitics of $name"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$name.spef
} else {
  puts "Estimating the parasitics of $name from placement"
  source $kit/setRC.tcl
  estimate_parasitics -placement -spef_file $out/$name.spef
}
set source [open $out/source.txt w]
puts $source "$env(LEVEL_DEF) [expr {$routed ? {extracted} : {estimated}}]"
close $source
