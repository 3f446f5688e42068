# Database of the spliced layout

set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef $env(METAL_LEFS) {
  read_lef $lef
}
read_def $env(METAL_DEF)

# Check the routing of the whole layout
drt::check_drc -output_file $env(METAL_OUT)/final_drc.rpt
set markers [llength [regexp -all -inline {violation type} [exec cat $env(METAL_OUT)/final_drc.rpt]]]
puts "Router check of the spliced layout: $markers markers"
if {$markers > 0} {
  utl::error FLW 976 "The spliced layout has $markers router markers."
}

write_db $env(METAL_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(METAL_VERILOG)
