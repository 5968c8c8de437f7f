# ============================================================================
# velour_corr_eco.frozen.toml
# Release 1.0 layout that the ECO keeps, placeholder
# ============================================================================
[frozen]
start = "build/velour_corr/final/velour_corr.def"
keep  = ["placement", "pins", "outline"]
reason = "placeholder until the ECO stage writes the list of changed cells"
