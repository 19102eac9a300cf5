# Sacile-FID sign-off, the 850 MHz grade: rate A at 850 MHz for 3.4 GBd
include = ["signoff/sacile_fid_850.limits.toml", "signoff/layout.toml"]
design = "design.json"

# The mutation check's proof that a phase tracker mutant changes no output ran out of
# time once beside the project's checks and left it a survivor, so the tools get twice
# their time
patience = 2

# Modes, the main one first; CLK_A_PERIOD is the rate A period in ps
[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]
vars = { CLK_A_PERIOD = "1176" }

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]
vars = { CLK_A_PERIOD = "1176" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_A_PERIOD = "1176" }

# Two of the eight SRAMs are accessed each cycle at 4.25 mW (the 800 MHz energy per access
# at 850 MHz) and six idle at 0.2 mW
[power]
macro_mw.fakeram_256x64 = 1.2125
# The workload runs rate A at the grade's period
workload = "test=workload_a,cases=rate_a_workload +period_ns=1.176"
