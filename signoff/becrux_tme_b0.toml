include = ["signoff/becrux_tme.limits.toml", "signoff/becrux_tme.bumps.toml", "signoff/becrux_tme.design.toml"]
design = "design.json"
# the design is about twice the cells of the plan, and the tools get five times their usual time: with
# three, the RTL check's read of the finished netlist took 44 to 46 minutes against its 45 (run shift_hold)
patience = 5

[files]
synth = "build/becrux_tme/synth.v"
odb = "build/becrux_tme_b0/final.odb"
gds = "build/becrux_tme_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/becrux_tme_func.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/becrux_tme_shift.sdc", "eco/b0.sdc"]

# B0 hold uncertainty of 10 ps at both corners; the transition limit of 120 ps is set in
# eco/b0.sdc
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# B0 is the A0 layout with cells added and resized by the timing ECO. Up to 3% of the standard cells
# may move, which the own check counts, so placement is not held here.
[frozen]
start = "build/becrux_tme/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B0 stepping keeps the RTL, clock tree, macros and pins of A0"
