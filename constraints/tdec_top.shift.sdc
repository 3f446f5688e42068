# TDEC top, scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Scan clock
# The tester drives the shift clock on core_clk too, and the pin muxes pass scan_clk to every register.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan controls
# Shift mode holds scan_mode high, which selects scan_clk at every clock mux.
set_case_analysis 1 [get_ports scan_mode]
# It holds scan_en high too, which selects the scan inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The tile-line banks have a typical view only, so they get 10% either way.
set bank_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $bank_cells
set_timing_derate -late 1.10 -cell_delay $bank_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Chain ends
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They follow the registers or are ignored while the chains shift, but they are timed on scan_clk
# so that no port is left open.
set resets {core_rst_n cfg_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}
set skipped [concat scan_clk core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 scan_mode scan_en $resets]
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name ni $skipped && ![string match scan_in* $name] && ![string match lane* $name]} {
    lappend functional_inputs $port
  }
}

# Lane inputs and lane clocks
# The tester holds the lane clocks low while the chains shift. Each partition's rx mux passes scan_clk
# from its scan_clk pin, and a lane clock would be timed through the views' rx_clk arcs, which the mux cuts.
set_case_analysis 0 [get_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
# The tester holds the lane inputs still as well, since the lane flops shift on their scan inputs.
set_case_analysis 0 [get_ports {lane*_data[*] lane*_valid lane*_sop}]
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend functional_outputs $port
  }
}
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Resets
# The tester holds core_rst_n released while the chains shift. It also clears the AXI valid outputs
# directly, a path that the functional mode bounds and that the shift mode has no use for.
set_case_analysis 1 [get_ports core_rst_n]
set reset_inputs [get_ports [lsearch -all -inline -not $resets core_rst_n]]
# Resets are asynchronous at their pins, so only their trees are bounded.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register port crossings
# Both sides shift on scan_clk here, from trees that are balanced at the slow corner only.
set port_side [get_cells {u_reg_port.host_req* u_reg_port.host_we* u_reg_port.host_addr[*]* u_reg_port.host_wdata[*]*
  u_regs.core_ack* u_regs.core_rdata[*]*}]
set far_side [get_cells {u_regs.u_req_sync.stage[0]* u_regs.we* u_regs.addr[*]* u_regs.wdata[*]*
  u_reg_port.u_ack_sync.stage[0]* u_reg_port.reg_rdata[*]*}]
# The functional inputs of these registers carry nothing while scan_en is high, so the crossings
# keep the functional mode's bound and no hold check. Only the D pins are excepted, because the
# stitch can link a port-side flop to a far-side one, and that shift path keeps its hold check.
# make check-shift-exceptions-top shows on the routed netlist that these D pins are unused while
# scan_en is high.
set far_side_data [get_pins -of_objects $far_side -filter "direction == input && name == D"]
set_max_delay 1000 -ignore_clock_latency -from $port_side -to $far_side_data
set_false_path -hold -from $port_side -to $far_side_data
