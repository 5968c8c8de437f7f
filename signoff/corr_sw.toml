# ============================================================================
# corr_sw.toml
# Sign-off of the switched partition
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.release_1_0.toml", "signoff/corr_sw.sources.toml"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core for most of an hour at this size,
# and a release of over 10,000 cells leaves them out too. They run on their
# own from corr_sw.extra_rules.toml
[decks]
extra_rules = false
