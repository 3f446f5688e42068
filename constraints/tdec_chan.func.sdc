# tdec_chan functional constraints

# Clocks, in ps as the ASAP7 libraries
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The rx scan mux passes either the lane clock or the scan clock, never both.
set_clock_groups -physically_exclusive -group rx_clk -group scan_clk

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% either way at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {quad_ready seg_credit[*] csr_req csr_we csr_addr[*] csr_wdata[*]}]
set core_outputs [get_ports {quad_valid quad_data[*] csr_ack csr_rdata[*]}]
set core_outside [at_mean_arrival core_clk]

# Quads and the control bus meet a register slice at the top, which takes 40% of the period.
set_input_delay {*}$core_outside -max 470 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Lane inputs
# Data is valid from 420 ps before to 420 ps after each rx_clk edge at the pins, and the clock
# travels with the data, so the delays count from the rx_clk pin and leave 380 ps for the
# capture flops.
set lane_inputs [get_ports {lane_data[*] lane_valid lane_sop}]
set_input_delay -clock rx_clk -max 1180 $lane_inputs
set_input_delay -clock rx_clk -min 420 $lane_inputs

# Scan ports
# The chain ends are timed on their own domain's clock, so shift paths keep their hold checks.
set_input_delay {*}$core_outside -max 470 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 640 [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside -max 640 [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[1]}]

# Asynchronous and static inputs
# The resets are synchronized in every domain, and scan_mode and scan_en stay low in functional
# mode, so each only needs its tree bounded.
set static_inputs [get_ports {core_rst_n rx_rst_n scan_mode scan_en}]
set_max_delay 1000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# Lane FIFO crossings
# The Gray write pointer and the lane's run flag enter two-stage synchronizers on core_clk. The
# write side runs on scan_clk when the rx mux selects it, so both of its clocks are named.
set to_core [get_cells {u_lane_fifo.u_wr_gray_sync.stage[0]* u_lane_fifo.u_lane_up_sync.stage[0]*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {rx_clk scan_clk}] -to $to_core
set_false_path -hold -from [get_clocks {rx_clk scan_clk}] -to $to_core

# The Gray read pointer and the core's up flag enter two-stage synchronizers on the lane clock.
set to_lane [get_cells {u_lane_fifo.u_rd_gray_sync.stage[0]* u_lane_fifo.u_core_up_sync.stage[0]*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $to_lane
set_false_path -hold -from [get_clocks core_clk] -to $to_lane

# A FIFO word is read only after its write pointer has passed the synchronizer, so it is stable.
set fifo_words [get_cells {u_lane_fifo.mem[*]*}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
