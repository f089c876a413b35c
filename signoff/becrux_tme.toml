include = ["signoff/becrux_tme.limits.toml", "signoff/becrux_tme.bumps.toml", "signoff/becrux_tme.design.toml"]
design = "design.json"
# the design is about twice the cells of the plan, and the tools get five times their usual time: with
# three, the RTL check's read of the finished netlist took 44 to 46 minutes against its 45 (run shift_hold)
patience = 5

[files]
synth = "build/becrux_tme/synth.v"
odb = "build/becrux_tme/final.odb"
gds = "build/becrux_tme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/becrux_tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/becrux_tme_shift.sdc"]
