# Sacile-FID sign-off
include = "signoff/sacile_fid.limits.toml"
design = "design.json"

[files]
synth = "build/sacile_fid/synth.v"
def = "build/sacile_fid/final.def"
gds = "build/sacile_fid/final.gds"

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
