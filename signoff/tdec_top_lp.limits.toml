# tdec_top_lp: limits of the top level, at the 1.0 GHz speed grade with recovered power, from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# lanes: data valid 420 ps either side of each rising rx_clk edge at the pins
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.420, 1.180]
against = "pin"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM power scaled from the 850 MHz grade by the clock ratio
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.5 }

[[goal]]
figure = "bench_symbol_interval_cycles"
max = 2

[[goal]]
figure = "bench_stream_switch_cycles"
max = 16

# the outline of the 850 MHz grade, so that the grade is a drop-in replacement: L in a 581.040 x 336.420 um bounding box
[[goal]]
figure = "die_area_um2"
max = 195474

# power of the top's own cells at the workload, without its SRAMs and partitions, against 14.4 mW in release 2.1
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.0

# the recovery leaves at least 25 ps of setup margin at every corner and mode (+94.3 ps in release 2.1)
[[goal]]
figure = "setup_slack_ns"
min = 0.025
