# Channel scan flop swap

# Synchronizer stages keep plain flops. tdec_sync and tdec_rst_sync name their flops stage.
set sync_pattern {(^|\.)stage\\?\[}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of its size and Vt
# The terminals differ, so the flop is made anew under its own name, nets and place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan twin for $master_name."
  }
  set nets {}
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
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 922 "Swapped $swapped flops for scan flops; $kept synchronizer flops stay plain."

# Read the constraints again
# Exceptions that named a swapped flop were dropped with the old instance.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
