# ============================================================================
# corr_sw_eco.frozen.toml
# Release 1.0 layout that the ECO keeps, placeholder
# ============================================================================
[frozen]
start = "build/corr_sw/final/corr_sw.def"
keep  = ["placement", "pins", "outline"]
reason = "placeholder until the ECO stage writes the list of changed cells"
