# tdec_chan: settings shared by the partition's configurations at both grades

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_chan.shift.sdc"]

# The partition's scan_clk pin is a clock pin in functional mode too
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.wr_gray", "u_lane_fifo.rd_gray", "u_lane_fifo.wr_run", "u_lane_fifo.core_up"]
reason = "Gray pointers and the run flags of the lane FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.mem"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released by reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "held for the whole of a mode by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"
