# Partition constraints in the flat top

# Give the partitions' SRAMs the derates of their typical-only views
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Lane FIFO crossings of each channel
# These repeat the exceptions of the partition's own constraints, which the flat top does not
# read, so a change there must be made here too.
foreach channel $channels {
  set lane [string index $channel end]
  set fifo $channel/u_lane_fifo
  set to_core [get_cells [list $fifo.u_wr_gray_sync.stage?0?* $fifo.u_lane_up_sync.stage?0?*]]
  set to_lane [get_cells [list $fifo.u_rd_gray_sync.stage?0?* $fifo.u_core_up_sync.stage?0?*]]

  if {$mode eq "func"} {
    # Bound the Gray write pointer and run flag into core_clk
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $to_core
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $to_core

    # Bound the Gray read pointer and up flag into the lane clock
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $to_lane
    set_false_path -hold -from [get_clocks core_clk] -to $to_lane

    # Bound the FIFO words, read only behind the synchronized write pointer
    set fifo_words [get_cells $fifo.mem?*]
    set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
    set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
  } else {
    # Keep only the bound while the chains shift
    # Both sides run on scan_clk then, and the synchronizers are on no chain.
    set_max_delay 1000 -ignore_clock_latency -to [concat $to_core $to_lane]
    set_false_path -hold -to [concat $to_core $to_lane]

    # Bound the FIFO words into the read register, whose D pin shift does not select
    set fifo_words [get_cells $fifo.mem?*]
    set read_words [get_cells $fifo.rd_data?*]
    set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $read_words
    set_false_path -hold -from $fifo_words -to $read_words
  }
}
