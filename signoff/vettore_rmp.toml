include = "signoff/vettore_rmp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/vettore_rmp/results/asap7/vettore_rmp/base/1_2_yosys.v"
odb = "build/flow/vettore_rmp/results/asap7/vettore_rmp/base/6_final.odb"
gds = "build/flow/vettore_rmp/results/asap7/vettore_rmp/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vettore_rmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vettore_rmp.shift.sdc"]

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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "rmp_port"
lef = "build/flow/rmp_port/results/asap7/rmp_port/base/rmp_port.lef"
gds = "build/flow/rmp_port/results/asap7/rmp_port/base/6_final.gds"
lib = { slow = "build/flow/rmp_port/results/asap7/rmp_port/base/rmp_port_slow.lib", typical = "build/flow/rmp_port/results/asap7/rmp_port/base/rmp_port_typical.lib", fast = "build/flow/rmp_port/results/asap7/rmp_port/base/rmp_port_fast.lib" }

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

# SCAN PORTS IN FUNCTIONAL MODE
# The tester drives scan_in and reads scan_out only in shift mode, so functional mode gives them a
# zero budget at the core clock and a false path; shift mode holds them to the tester's 4 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
