# ============================================================================
# velour_corr.toml
# Sign-off of the top level
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.resets_1_0.toml",
           "signoff/velour_corr.release_1_0.toml", "signoff/velour_corr.sources.toml"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core for most of an hour at this size,
# and a release of over 10,000 cells leaves them out too. They run on their
# own from velour_corr.extra_rules.toml
[decks]
extra_rules = false
