# ============================================================================
# corr_sw.extra_rules.toml
# The kit's extra DRC rules on the switched partition
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.release_1_0.toml", "signoff/corr_sw.sources.toml"]
name    = "corr_sw_extra_rules"

[decks]
extra_rules = true
