include = "signoff/rdir.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rdir/main/1_2_yosys.v"
odb = "build/flow/results/asap7/rdir/main/6_final.odb"
gds = "build/flow/results/asap7/rdir/main/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after synthesis, and the chains are stitched after placement"


# Scan ports carry no data in func, where scan_en is held at 0. The specification budgets them only in
# shift, and in func they take the mesh ports' share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
