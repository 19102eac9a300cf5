# Sacile-FID ECO 2 sign-off, rate A at 800 MHz
include = "signoff/sacile_fid_eco2.limits.toml"
design = "build/sacile_fid_eco2/src/design.json"

# The ECO's database, and the patched RTL's netlist as the reference of equivalence
[files]
synth = "build/sacile_fid_eco2/synth.v"
def = "build/sacile_fid_eco2/final.def"
gds = "build/sacile_fid_eco2/final.gds"

# Metal only: the base's cells stay where they are, and the trunks on M5 to M7 keep
# their wiring
[frozen]
start = "build/sacile_fid/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Modes, the main one first, each with the ECO's constraints after its own;
# CLK_A_PERIOD is the rate A period in ps, and RATE_REGISTER the spare flop that
# flow/eco2_netlist.tcl makes the rate register
[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc", "build/sacile_fid_eco2/src/constraints/eco2.sdc"]
vars = { CLK_A_PERIOD = "1250", RATE_REGISTER = "spare_00_flop_0" }

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc", "build/sacile_fid_eco2/src/constraints/eco2.sdc"]
vars = { CLK_A_PERIOD = "1250", RATE_REGISTER = "spare_00_flop_0" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc", "build/sacile_fid_eco2/src/constraints/eco2.sdc"]
vars = { CLK_A_PERIOD = "1250", RATE_REGISTER = "spare_00_flop_0" }

# Two of the eight SRAMs are accessed each cycle at 4 mW and six idle at 0.2 mW
[power]
macro_mw.fakeram_256x64 = 1.15

# Superframe buffer SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
to = ["spare_00_flop_0"]
reason = "the rate register (the spare flop spare_00_flop_0 in the layout) reads both mux enables without a synchronizer: a side's enable stays low until the other side's has fallen and been synchronized, so it is steady on every core edge of the other side, and on the old side's last edge the register's input is the same for either value of the falling enable, which the switch simulation asserts at every edge; in scan shift the register takes its scan input"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released by a two-flop synchronizer in every domain that it reaches"
