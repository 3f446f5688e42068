# Partition utilization

set stage $env(UTIL_STAGE)
set database $env(UTIL_DB)

# Read the database as the flow left it
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  source [file dirname [info script]]/kit.tcl
  read_def $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cells, taps and SRAMs, leaving out fill and decap
set used 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr instances
}
if {$instances == 0} {
  puts "FAIL: $database holds no instances"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set percent [expr {100.0 * $used / $core_area}]

# Hold the starting utilization to its target within a point, unless the target is none, and
# report the later ones
set target $::env(UTIL_TARGET)
set line [format "utilization %-9s %5.1f %%  (%.0f um2 of %.0f um2, %d instances)" $stage $percent $used $core_area $instances]
if {$stage eq "floorplan" && $target ne "none"} {
  set verdict [expr {abs($percent - $target) <= 1.0 ? "pass" : "FAIL"}]
  puts "$line  limit $target +- 1 %  $verdict"
  exit [expr {$verdict ne "pass"}]
}
puts "$line  no limit"
