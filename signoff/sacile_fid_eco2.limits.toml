# Sacile-FID sign-off limits for ECO 2 at 800 MHz: the block's own limits, unchanged
include = "signoff/sacile_fid.limits.toml"
