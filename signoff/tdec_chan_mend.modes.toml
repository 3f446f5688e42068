# tdec_chan_mend: functional mode and port budgets of the partition of releases 2.4 and 2.5, whose
# constraints give scan_en a budget

[[mode]]
name = "func"
sdc = ["constraints/tdec_chan_mend.func.sdc"]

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
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
