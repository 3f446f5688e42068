# Hand-off constraints of one level and mode

set level $env(VIEWS_LEVEL)
set mode $env(VIEWS_MODE)
set kit $env(FLOW_HOME)/platforms/asap7

# Read every corner, with the level's SRAMs and, at the top, the partition's model of each
# All three are loaded so that the register named for the port delays is the one nearest the
# mean clock arrival at every corner, as the sign-off command picks it at each.
set corners {SS TT FF}
define_corners {*}$corners
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach library $env(VIEWS_LIBS) {
    read_liberty -corner $corner [string map [list @CORNER@ $corner] $library]
  }
}
read_db $env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner [string map [list @CORNER@ $corner] $env(VIEWS_SPEF)]
}

# Read the mode's constraints against the built tree
# The port delays count from that register, which the sign-off command's SDC procedures find in
# this layout. write_sdc names its clock pin, so the written file needs neither those procedures
# nor a layout.
set ::clock_tree_built 1
read_sdc $env(VIEWS_SOURCE_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
puts "Writing the $mode constraints of $level"
set written $env(VIEWS_OUT_SDC).written
write_sdc -no_timestamp $written

# Drop the slow library from the drivers, so that every corner takes its own
# write_sdc names the library that the driver was found in, which no other corner has.
set input [open $written]
set output [open $env(VIEWS_OUT_SDC) w]
set drivers 0
while {[gets $input line] >= 0} {
  if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} {
    incr drivers
  }
  puts $output $line
}
close $input
close $output
file delete $written
puts "$drivers drivers left to each corner's library"
