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
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_reg_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "link_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "crd_*"
load_ff = 4

[[timing.port]]
name = "fab_ready"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "fab_np_ready"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "fab_*"
load_ff = 10

[[timing.port]]
name = "reg_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Scan ports: chain 16 shifts on clk_reg, the others on clk_core
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 1.6]
load_ff = 8

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 8

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 8

# Functional pins in shift: the SDC keeps their functional budgets, so that
# hold into and out of the block is judged in shift as well
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "crd_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through three-stage reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge", "u_regs.irq_level"]
reason = "four-phase request and acknowledge, and the interrupt level, each through ide_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_*", "u_regs.acknowledge_data"]
reason = "address, write data and read data held stable by the handshake and taken after the synchronised request or acknowledge"
