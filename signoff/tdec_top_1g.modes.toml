# tdec_top_1g: functional mode of the top level at 1.0 GHz

[[mode]]
name = "func"
sdc = ["constraints/tdec_top_1g.func.sdc"]
