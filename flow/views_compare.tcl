# Port timing of the top, flat or by its model, for the model comparison

set corner $env(VIEWS_CORNER)
set side $env(VIEWS_SIDE)
set kit $env(FLOW_HOME)/platforms/asap7

# Read the cells of one corner and every SRAM
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $kit/lib/NLDM/$sram.lib
}

if {$side eq "flat"} {
  # Link the top with the partition's netlist in each of its four places
  read_verilog $env(VIEWS_TOP_NETLIST)
  read_verilog $env(VIEWS_CHAN_NETLIST)
  link_design -hier tdec_top
  read_spef $env(VIEWS_TOP_SPEF)
  set channels [lsort [lmap cell [get_cells u_chan?] {get_full_name $cell}]]
  if {[llength $channels] != 4} {
    error "the top holds [llength $channels] partition instances, not 4"
  }
  foreach channel $channels {
    read_spef -path $channel $env(VIEWS_CHAN_SPEF)
  }
} else {
  # Link the model alone under a wrapper with the top's ports
  read_liberty $env(VIEWS_MODEL)
  read_verilog $env(VIEWS_WRAPPER)
  link_design tdec_top_wrapper
}

# Read the top's functional view constraints without drivers, port delays, uncertainty and exceptions
# The model was written without the drivers, its checks and delays leave the uncertainty out, and
# every compared port gets a delay of 0 from its own clock below, so that a slack reads as the
# arc's value. The exceptions name the top's registers, which the model hides, and none of them is
# on a port path compared here.
set source [open $env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept [open $env(VIEWS_WORK)/${side}_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|set_max_delay|set_false_path)\s} $line]} {
    puts $kept $line
  }
}
close $kept
read_sdc $env(VIEWS_WORK)/${side}_$corner.sdc

# Give the partitions' SRAMs the derates of their typical-only views, as the partition's constraints do
if {$side eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Compared ports and their clocks
set compared {}
foreach lane {0 1 2 3} {
  foreach port [get_ports [list lane${lane}_data[*] lane${lane}_valid lane${lane}_sop]] {
    lappend compared [list lane $port rx_clk$lane]
  }
}
foreach port [get_ports {axi_*}] {
  lappend compared [list axi $port core_clk]
}
foreach port [get_ports {reg_*}] {
  lappend compared [list reg $port cfg_clk]
}

# Time each port from its clock at 0
foreach entry $compared {
  lassign $entry group port clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Turn slacks into the model's terms
# An input's setup is the period less its setup slack, and its hold the negative hold slack.
# An output's late delay is the period less its setup slack, and its early delay its hold slack.
set table [open $env(VIEWS_REPORT) w]
puts $table "# group port direction clock kind value_ps"
set timed 0
foreach entry $compared {
  lassign $entry group port clock
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set period [get_property [get_clocks $clock] period]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    puts $table "$group $name $direction $clock none -"
    continue
  }
  if {$direction eq "input"} {
    puts $table [format "%s %s %s %s setup %.2f" $group $name $direction $clock [expr {$period - $late}]]
    puts $table [format "%s %s %s %s hold %.2f" $group $name $direction $clock [expr {-$early}]]
  } else {
    puts $table [format "%s %s %s %s late %.2f" $group $name $direction $clock [expr {$period - $late}]]
    puts $table [format "%s %s %s %s early %.2f" $group $name $direction $clock $early]
  }
  incr timed
}
close $table
puts "Port timing of the top, $side, at $corner: $timed of [llength $compared] ports timed"
