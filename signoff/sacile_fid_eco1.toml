# Sacile-FID ECO 1 sign-off
include = "signoff/sacile_fid_eco1.limits.toml"
design = "build/sacile_fid_eco1/src/design.json"

# The ECO's database, and the patched RTL's netlist as the reference of equivalence
[files]
synth = "build/sacile_fid_eco1/synth.v"
def = "build/sacile_fid_eco1/final.def"
gds = "build/sacile_fid_eco1/final.gds"

# Everything but the patched cones stays as released
[frozen]
start = "build/sacile_fid/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_112620_", "_112621_", "_112622_", "_112623_", "_112624_", "_112625_",
  "_112626_", "_112627_", "_112628_", "_112629_", "_112630_", "_124275_",
  "u_frame_buffer.cut_pending$_DFFE_PP_",
]
reason = "the twelve gates of the released output-flag cones fed only the old data pins and are removed; cut_pending is the register that the change adds, a new sink of the flags' leaf clock net"

# The ECO's own targets, from the patch (plan, ECO 1)
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66

# Modes, the main one first
[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Superframe buffer SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Two of the eight SRAMs are accessed each cycle at 4 mW and six idle at 0.2 mW
[power]
macro_mw.fakeram_256x64 = 1.15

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
