# ============================================================================
# corr_sw_l64_dump.toml
# Release 3.0's partition in the dump window (run with -D window=dump)
# ============================================================================
include = ["signoff/corr_sw_l64.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw_l64.sources.toml",
           "signoff/corr_sw_l64.files.toml"]
