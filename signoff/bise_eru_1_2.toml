# Bise-ERU release 1.2: link error injection, an ECO on release 1.1's database
include = "signoff/bise_eru_design.toml"
design = "eco/inject_design.json"

[files]
synth = "build/release_1_2/synth/synth.v"
odb = "build/eco_1_2/final.odb"
gds = "build/eco_1_2/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/cfg_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds the injection's registers and gates to release 1.1, so the logic and the clock trees' sinks change, while every cell of release 1.1 keeps its place and the ports, pins and outline stay as they are"
