# ============================================================================
# corr_sw_lp.toml
# Sign-off of the partition's release 2.0 (power recovery), rounds window
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_lp.files.toml"]

# Release 2.0's goal in the rounds window: 15% below release 1.2's 61.98 mW
# (run r13) on the same workload, window, corner and parasitics flow.
# The dump window's goal is in corr_sw_lp_dump.toml
[[goal]]
figure = "power_mw"
max    = 52.7
