# ============================================================================
# velour_corr_lp_dump.toml
# Release 2.0's top in the dump window (run with -D window=dump)
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.sources.toml",
           "signoff/velour_corr_lp.files.toml"]

# The top's own cells, 10% below release 1.2's 9.07 mW in the dump window
# (run r13: 71.44 mW less 62.37 mW of macros)
[[goal]]
figure = "top_own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 8.16
