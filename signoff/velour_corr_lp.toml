# ============================================================================
# velour_corr_lp.toml
# Sign-off of the top's release 2.0 (power recovery), rounds window
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.sources.toml",
           "signoff/velour_corr_lp.files.toml"]

# The top's own cells: its figure less its macros' (the partition's whole
# run and the top's two SRAMs). Release 1.2 drew 8.93 mW so in the rounds
# window (run r13); the goal is 10% below it. The dump window's goal is in
# velour_corr_lp_dump.toml
[[goal]]
figure = "top_own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 8.03
