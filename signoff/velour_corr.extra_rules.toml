# ============================================================================
# velour_corr.extra_rules.toml
# The kit's extra DRC rules on the top level
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.release_1_0.toml", "signoff/velour_corr.sources.toml"]
name    = "velour_corr_extra_rules"

[decks]
extra_rules = true
