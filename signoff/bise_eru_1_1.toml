# Bise-ERU release 1.1: release 1.0's database after the cfg_clk window ECO
include = "signoff/bise_eru_design.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/cfg_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO adds delay cells on cfg_clk to mc_clk hold paths and nothing else
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
