# TDEC top, functional mode

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1600 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# Register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]

# Scan clock
# The tester holds scan_clk low in this mode. It reaches only the scan inputs of clock muxes, the
# partitions' rx muxes among them, and a clock here would be timed against the lane inputs through
# the partition views, where those muxes are not seen.
set_case_analysis 0 [get_ports scan_clk]

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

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
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Lanes
# Data is valid from 420 ps before to 420 ps after each rising edge at the pins, and the clock
# travels with its lane, so the delays count from the rx_clk pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_valid lane${lane}_sop]]
  set_input_delay -clock rx_clk$lane -max 1180 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 420 $lane_inputs
}

# AXI write master
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_awcache[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$core_outside -max 530 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 530 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan ports
# The chain ends are timed on their own domain's clock, so shift paths keep their hold checks.
# Chains 0 and 1 are the top's own, and 2 + 2N and 3 + 2N those of channel N.
set chain_clocks {0 core_clk 1 cfg_clk 2 core_clk 3 rx_clk0 4 core_clk 5 rx_clk1 6 core_clk 7 rx_clk2 8 core_clk 9 rx_clk3}
dict for {chain clock} $chain_clocks {
  set outside [expr {$clock in {core_clk cfg_clk} ? [at_mean_arrival $clock] : [list -clock $clock]}]
  set_input_delay {*}$outside -max 300 [get_ports scan_in[$chain]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$outside -max 300 [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# Resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
# Resets are asynchronous at their pins and synchronized in each domain they reach, the partitions' too.
# The core reset also clears the AXI valid outputs directly, within the same bound.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan controls
# Functional mode holds scan_mode low, so the pin muxes pass only the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# scan_en stays low in functional mode, so only its tree is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Register port crossings
set request [get_cells {u_reg_port.host_req*}]
set request_sync [get_cells {u_regs.u_req_sync.stage[0]*}]
# The request is synchronized into core_clk.
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

set command [get_cells {u_reg_port.host_we* u_reg_port.host_addr[*]* u_reg_port.host_wdata[*]*}]
set command_copy [get_cells {u_regs.we* u_regs.addr[*]* u_regs.wdata[*]*}]
# Direction, address and data stay still while the request is up and are taken after its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $command -to $command_copy
set_false_path -hold -from $command -to $command_copy

set acknowledge [get_cells {u_regs.core_ack*}]
set acknowledge_sync [get_cells {u_reg_port.u_ack_sync.stage[0]*}]
# The acknowledge is synchronized into cfg_clk.
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

set read_data [get_cells {u_regs.core_rdata[*]*}]
set read_copy [get_cells {u_reg_port.reg_rdata[*]*}]
# Read data stays still with the acknowledge and is taken after its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $read_data -to $read_copy
set_false_path -hold -from $read_data -to $read_copy
