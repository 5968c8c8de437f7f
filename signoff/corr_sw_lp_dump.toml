# ============================================================================
# corr_sw_lp_dump.toml
# Release 2.0's partition in the dump window (run with -D window=dump)
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_lp.files.toml"]

# 15% below release 1.2's 48.44 mW in the dump window (run r13)
[[goal]]
figure = "power_mw"
max    = 41.2
