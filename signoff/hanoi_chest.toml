# Hanoi-ChEst sign-off configuration
include = "signoff/hanoi_chest.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and final stage; a trial run is judged with -D work=build/NAME -D final=STAGE
[vars]
work = "build/flow"
final = "6_final"

[files]
synth = "$work/results/asap7/hanoi_chest/base/1_2_yosys.v"
odb = "$work/results/asap7/hanoi_chest/base/$final.odb"
gds = "$work/results/asap7/hanoi_chest/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis and stitched after placement"
