# ============================================================================
# velour_corr_l64_dump.toml
# Release 3.0's top in the dump window (run with -D window=dump)
# ============================================================================
include = ["signoff/velour_corr_l64.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr_l64.sources.toml",
           "signoff/velour_corr_l64.files.toml"]
