# ASAP7 views for the checks

set kit $env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists env(CHECKS_CORNER)] ? $env(CHECKS_CORNER) : "SS"}]

# Read the technology, the cells of all three Vts and the SRAMs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $kit/lef/$sram.lef
}

# Read the cells' Liberty of one corner
# Take the releases that the platform takes, since SIMPLE_RVT_FF has a second one.
set releases {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}

# Read the SRAMs' typical view at every corner
# The SDC derates them by 10% either way for that.
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$sram.lib
}

# Tell whether a SPEF was extracted from a routed layout
# The own views record their source beside the SPEF. The partition's views come from its final layout.
proc spef_is_extracted {spef} {
  set source [file join [file dirname $spef] source.txt]
  if {![file exists $source]} {
    return 1
  }
  set handle [open $source]
  set words [read $handle]
  close $handle
  return [expr {[lindex $words 1] eq "extracted"}]
}
