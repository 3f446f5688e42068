# tdec_chan: functional mode and port budgets of the partition at 850 MHz

[[mode]]
name = "func"
sdc = ["constraints/tdec_chan.func.sdc"]

# Lane inputs: the window of the top's pins, held at the partition's pins
[[timing.port]]
name = "lane_*"
input_ns = [0.42, 1.18]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Quads and control bus: a register slice waits on the top's side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
