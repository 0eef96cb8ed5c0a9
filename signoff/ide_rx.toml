include = "signoff/ide_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ide_rx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ide_rx/base/6_final.odb"
gds = "build/flow/results/asap7/ide_rx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ide_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ide_rx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en selects the shift path"
