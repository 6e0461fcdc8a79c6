include = "signoff/rmp_port.limits.toml"
design = "designs/rmp_port.json"

[files]
synth = "build/flow/rmp_port/results/asap7/rmp_port/base/1_2_yosys.v"
odb = "build/flow/rmp_port/results/asap7/rmp_port/base/6_final.odb"
gds = "build/flow/rmp_port/results/asap7/rmp_port/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmp_port.shift.sdc"]

# MACROS
# The kit's models of these macros OR their writes or have other ports, so our own stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Each chain that changes clock domain holds the last bit of the old domain for half a cycle
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# PORT BUDGETS
# The partition's own budgets. The top keeps 60% of the period for the band wire and the skew
# between levels, and the partition's pin registers take the other 40%.
[[timing.port]]
name = ["dn_*", "up_*"]
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]

[[timing.port]]
name = ["port_id*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["mac_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["mac_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# POWER
# SRAM powers as the specification states them: 2.5 mW for each 256x128, 1.5 mW for the others
[power]
mode = "func"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
