# tdec_chan scan shift constraints

# Clocks, in ps as the ASAP7 libraries
# In shift mode the top drives scan_clk onto core_clk as well, and the rx scan mux selects
# scan_clk, so every register shifts on one clock.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan mode
# Both scan controls are held high while the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lane clock is stopped while the chains shift.
set_case_analysis 0 [get_ports rx_clk]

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

# Ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_inputs [get_ports {scan_in[*] quad_ready seg_credit[*] csr_req csr_we csr_addr[*] csr_wdata[*] \
  lane_data[*] lane_valid lane_sop}]
set shift_outputs [get_ports {scan_out[*] quad_valid quad_data[*] csr_ack csr_rdata[*]}]
set shift_outside [at_mean_arrival scan_clk]

# The tester and the top take 40% of the shift period outside.
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 $shift_outputs
set_output_delay {*}$shift_outside -min 0 $shift_outputs

# Asynchronous inputs
# The resets are synchronized in every domain, so each only needs its tree bounded.
set reset_inputs [get_ports {core_rst_n rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane FIFO crossings
# While the chains shift, the write side and the core side share scan_clk, but the synchronizers
# are on no chain and what they catch is never shifted out, so each crossing keeps the bound of
# the functional mode and no hold check. make check-shift-exceptions-chan shows on the routed
# netlist that these endpoints reach no chain and no scan output while scan_en is high.
set to_core [get_cells {u_lane_fifo.u_wr_gray_sync.stage[0]* u_lane_fifo.u_lane_up_sync.stage[0]*}]
set to_lane [get_cells {u_lane_fifo.u_rd_gray_sync.stage[0]* u_lane_fifo.u_core_up_sync.stage[0]*}]
set_max_delay 1000 -ignore_clock_latency -to [concat $to_core $to_lane]
set_false_path -hold -to [concat $to_core $to_lane]

# The FIFO words reach the read register only through its D pin, which shift mode does not
# select, so that crossing too keeps its bound and no hold check.
set fifo_words [get_cells {u_lane_fifo.mem[*]*}]
set read_words [get_cells {u_lane_fifo.rd_data[*]*}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $read_words
set_false_path -hold -from $fifo_words -to $read_words
