# Sacile-FID sign-off, rate A at 800 MHz
include = ["signoff/sacile_fid.limits.toml", "signoff/layout.toml"]
design = "design.json"

# The mutation check's proof that a phase tracker mutant changes no output ran out of
# time once beside the project's checks and left it a survivor, so the tools get twice
# their time
patience = 2

# Modes, the main one first; CLK_A_PERIOD is the rate A period in ps
[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]
vars = { CLK_A_PERIOD = "1250" }

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]
vars = { CLK_A_PERIOD = "1250" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_A_PERIOD = "1250" }

# Two of the eight SRAMs are accessed each cycle at 4 mW and six idle at 0.2 mW
[power]
macro_mw.fakeram_256x64 = 1.15
