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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n"]
to = ["u_core_reset.stage"]
reason = "raw core and transmit resets, which both reset the core logic, asserted and released through rmp_reset_sync"

# A partition's reset pins lead to no flop at this level
[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.tx_rst_n", "u_port*.rx_rst_n"]
reason = "raw resets at the partitions' pins; each partition passes them through rmp_reset_sync in every domain it clocks, which the partition's own crossings check verifies"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_reg_reset.stage", "u_regs.u_reg_reset_core.stage"]
reason = "raw register port reset, through rmp_reset_sync on reg_clk and on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.answer_level", "u_regs.request_level"]
reason = "the register port's four-phase request and answer levels, each through rmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_wdata", "u_regs.request_write", "u_regs.request_addr"]
reason = "copied from the host's held fields while the request is up; core_clk reads them only after the synchronized request level has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data"]
reason = "held on core_clk until the request falls; reg_clk takes it only while the synchronized answer level or reg_ack is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs reach the partitions' chains, which shift only in shift mode; in functional mode scan_en = 0 holds every first scan flop on its functional input"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# SCAN CHAINS
# Every chain stays in one clock domain, so neither the top nor a partition holds a lockup latch
# and no latch is allowed here. In shift all of them run on scan_clk.
#   chain         clock     lockups  holds
#   4p, 4p+1      core_clk  none     partition p, its core_clk flops
#   4p+2          tx_clk    none     partition p, its tx_clk flops
#   4p+3          rx_clkP   none     partition p, its receive flops
#   32 to 37      core_clk  none     the top's core_clk flops, 10,171 each
#   38            tx_clk    none     the MAC transmit registers of the eight ports, 1,552 flops
#   39            reg_clk   none     the register port's reg_clk flops, 87

# SCAN PORTS IN FUNCTIONAL MODE
# The tester drives scan_in and reads scan_out only in shift mode, so functional mode gives them a
# zero budget at the core clock and a false path; shift mode holds them to the tester's 4 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# POWER
# SRAM powers as the specification states them; each partition counts with its own run's power
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# COVERAGE
[[coverage.exclude]]
module = "rmp_rx_elastic"
text = ["else if (write_beat && write_full)"]
reason = "The writer fills at most 5 entries in 6 cycles, because every MAC frame ends with an idle beat, and the reader takes one beat every cycle. Only a stream with no idle beat, which the MAC framing never sends, could fill the buffer, and then only after about 10,000 cycles, since the recovered clock is at most 100 ppm fast."

[[coverage.exclude]]
module = "rmp_reorder_port"
text = ["else if (cut && target =="]
reason = "rmp_rx_parse passes up only whole checked frames, which it asserts, so no READ_RSP reaches the window cut short."

[[coverage.exclude]]
module = "rmp_reorder_regs"
text = ["else if (drop_low_sum[8] && drop_upper_full)"]
reason = "DROP_COUNT saturates only after 2^32 drops, far beyond any simulation."

[[coverage.exclude]]
module = "rmp_reorder_timer"
text = ["if (remaining[6])"]
reason = "A peer's count is cleared only at its open or abort, after which its old arrivals are discarded, and the window advances only over responses to requests already counted, so an advance never exceeds the count."

[[coverage.exclude]]
module = "rmp_reorder_timer"
text = ["assign sent_result = (sent_old == 6'd63)"]
reason = "The count saturates at 63, which the 32-request stall never lets a peer reach."

[[coverage.exclude]]
module = "rmp_sequencer_channel"
text = ["forward_check <= sweep_active ?"]
reason = "The channel issues nothing until the sweep has ended, and this assertion's copy of the forwarding choice loads only at an issue, so it never sees sweep_active."

[[coverage.exclude]]
module = "rmp_reorder_abort"
text = ["default: step <= IDLE;"]
reason = "The step register is loaded only with its named codes, so no input reaches the default item."

[[coverage.exclude]]
module = "rmp_sequencer_abort"
text = ["default: step <= IDLE;"]
reason = "The step register is loaded only with its named codes, so no input reaches the default item."

[[coverage.exclude]]
module = "rmp_sequencer_ring"
text = ["default: step <= IDLE;"]
reason = "The step register is loaded only with its named codes, so no input reaches the default item."
