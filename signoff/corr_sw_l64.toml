# ============================================================================
# corr_sw_l64.toml
# Sign-off of the partition's release 3.0 (64 lags), rounds window
# ============================================================================
include = ["signoff/corr_sw_l64.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw_l64.sources.toml",
           "signoff/corr_sw_l64.files.toml"]
