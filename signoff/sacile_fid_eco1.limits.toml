# Sacile-FID sign-off limits for ECO 1: the block's own limits, unchanged
include = "signoff/sacile_fid.limits.toml"
