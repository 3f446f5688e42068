# tdec_chan_lp: limits of the channel partition, at the 1.0 GHz speed grade with recovered power, from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# SRAM power scaled from the 850 MHz grade by the clock ratio
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 7.1, fakeram7_64x256 = 5.9 }

[[goal]]
figure = "bench_symbol_interval_cycles"
max = 2

[[goal]]
figure = "bench_stream_switch_cycles"
max = 16

# the outline of the 850 MHz grade, so that the grade is a drop-in replacement: 162.324 x 162.270 um die, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26341

# power of the partition's own cells at the workload, without its SRAMs, against 6.9 mW in release 2.1
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 6.2

# the recovery leaves at least 25 ps of setup margin at every corner and mode (+49.3 ps in release 2.1)
[[goal]]
figure = "setup_slack_ns"
min = 0.025
