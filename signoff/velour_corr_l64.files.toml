# ============================================================================
# velour_corr_l64.files.toml
# Sources and layout of the top's release 3.0, shared by its runs
# ============================================================================
design = "build/l64/designs/design.json"

[files]
synth = "build/l64/velour_corr/synth/velour_corr.v"
def   = "build/l64/velour_corr/final/velour_corr.def"
gds   = "build/l64/velour_corr/final/velour_corr.gds"

# The partition's own whole run of release 3.0
[[macro]]
name   = "corr_sw"
lef    = "build/l64/corr_sw/views/corr_sw.lef"
gds    = "build/l64/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_l64/report.json"
lib    = { slow = "build/l64/corr_sw/views/corr_sw_slow.lib", typical = "build/l64/corr_sw/views/corr_sw_typ.lib", fast = "build/l64/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
# The kit's rule TM2.bR (TopMetal2 space beside a wide line) as an own
# rule, since the sign-off DRC's form of it flags no pair of wide lines
own = ["scripts/topmetal2_wide_space.drc"]

# ----------------------------------------------------------------------------
# Reset and epoch-length crossings
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously. No register that keeps its value
# through one reset is loaded, in the cycle in which the other is asserted,
# from logic that the other changes between edges (Velour-CORR
# Specification, section 7.2)
[[crossing]]
scheme = "reset"
modes  = ["func", "aon"]
from   = ["rst_n", "presetn"]
reason = "asynchronous reset ports, each released through a reset synchronizer in every domain of the top that it resets; presetn reaches the register file, the bridges and the power sequencer only through three retiming flops on pclk edges, the run and arm requests take it at once and are released one pclk edge after the register file, the epoch length request, the timebase and the steering take rst_n alone, the register file decides and reads on registered copies of the status that rst_n clears, and the bridges answer one pclk edge after their acknowledge synchronizers, which have no reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.commit_cycles"]
reason = "the epoch length copied when the timebase's commit request rises, reset by rst_n only and held until the request and its acknowledge are low again"
