# ============================================================================
# velour_corr_l64.toml
# Sign-off of the top's release 3.0 (64 lags), rounds window
# ============================================================================
include = ["signoff/velour_corr_l64.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr_l64.sources.toml",
           "signoff/velour_corr_l64.files.toml"]
