# Sacile-FID sign-off: the layout and the design's own entries, shared by the
# configuration at 800 MHz (sacile_fid) and the 850 MHz grade (sacile_fid_850),
# which judge the same files

# The layout judged; -D layout=placed runs the netlist checks on the placed DEF
[vars]
layout = "final"

[files]
synth = "build/sacile_fid/synth.v"
def = "build/sacile_fid/$layout.def"
gds = "build/sacile_fid/final.gds"

# Superframe buffer SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan capture: the whole block with scan_mode high, both trees on scan_clk, whose
# outputs may change only on scan_clk's rising edge
[[extra_bench]]
top = "scan_capture_tb"
files = ["tests/scan_capture/scan_capture_tb.sv"]
plusargs = ["+stream=random"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into 16 chains after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 at each scan hop between the register tree and the later core tree holds the shift data for half a cycle"

# Clock-domain crossings
# The rate register comes ahead of the enables' synchronizer entry, which would
# otherwise take its crossings.
[[crossing]]
scheme = "other"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_registers.u_rate_register.rate"]
reason = "the rate register reads both mux enables through one AOI21 without a synchronizer: a side's enable stays low until the other side's has fallen and been synchronized, so it is steady on every core edge of the other side, and on the old side's last edge the gate's other inputs hold its output whatever the falling enable, which the switch simulation asserts at every edge; in scan shift the register takes its scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.rate_select"]
reason = "the rate select on reg_clk is read by a two-flop synchronizer in clk_a and in clk_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
reason = "each side's mux enable is seen by the other rate clock through a two-flop synchronizer before that side may rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.served", "u_reg_bridge.answer"]
reason = "the bridge's four-phase handshake: the request into the core clock, served and the answer back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_data"]
reason = "address, write flag and data are held from before the request rises until the answer, and are taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
reason = "the read data is held from the access until the request falls, and is taken only behind the synchronized answer"

# In scan shift the synchronizers are bypassed and scan_en is timed, so the resets reach
# the flops straight from the pins there.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses every reset synchronizer, so in test the pins reset the core and register flops directly as data timed against scan_clk with the 4 ns budget of the other ports (scan_shift.sdc), and the tester changes them only between scan_clk edges; the power-on reset, both pins low, also clears the clock mux flops on clk_a and clk_b straight from the pins, bounded there by that budget plus one rate clock cycle, and those flops only steer the rate clocks, which scan_mode keeps off both trees"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["rate_a", "rate_b"]
reason = "each reset is asserted asynchronously and released by a two-flop synchronizer in every domain that it reaches; the assertion can meet a clock edge, so no state kept through a reset is set from flops that the reset clears on the same edge: the bridge sets its served flag from the issued access alone, and only bus_access reads the core reset there, and the register port sees the core reset through its own synchronizer, read by reg_ack alone, with reg_rdata gated by reg_ack, so either side of the edge gives a whole access or none"
