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

# Drivers and loads, as the SDC sets them
[[timing.port]]
name = "link_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "crd_*"
modes = ["func"]
load_ff = 4

[[timing.port]]
name = "fab_ready"
modes = ["func"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "fab_*"
modes = ["func"]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge", "u_regs.irq_level"]
reason = "four-phase request and acknowledge, and the interrupt level, each through ide_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_*", "u_regs.acknowledge_data"]
reason = "address, write data and read data held stable by the handshake and taken after the synchronised request or acknowledge"
