# tdec_top: functional mode of the top level at 850 MHz

[[mode]]
name = "func"
sdc = ["constraints/tdec_top.func.sdc"]
