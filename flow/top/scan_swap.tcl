# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer stages keep their plain flops (tdec_sync and tdec_rst_sync name them stage), as in the partition.
set sync_pattern {(^|\.)stage\\?\[}
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin of the same drive and Vt
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  if {[regexp $sync_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 521 "No scan twin for $master_name."
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 522 "Swapped $swapped flops for scan flops; $kept synchronizer flops stay plain."

# Read the constraints again, since exceptions that named a swapped flop went with it
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
