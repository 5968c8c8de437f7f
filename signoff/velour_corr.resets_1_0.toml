# ============================================================================
# velour_corr.resets_1_0.toml
# Reset and epoch-length crossings of the top, releases 1.0 to 1.2
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func", "aon"]
from   = ["rst_n", "presetn"]
reason = "asynchronous reset ports, each released through a reset synchronizer in every domain of the top that it resets"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.epoch_cycles"]
reason = "the epoch length, held while the timebase's commit request is open"
