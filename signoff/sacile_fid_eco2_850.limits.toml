# Sacile-FID sign-off limits for ECO 2 in the 850 MHz grade: the grade's limits, unchanged
include = "signoff/sacile_fid_850.limits.toml"
