# ---------------------------------------------------------------------------
# hurghada_wid.toml: sign-off configuration of the block
# ---------------------------------------------------------------------------

# The block's settings are shared with the configuration for the drop
# under BIST activity (hurghada_wid_bist.toml); only the power window
# differs.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

# Power is taken over the workload's classified lines only, the
# specification's peak activity (FIGURE low_share_pct), and not over the
# unclassified lines after reset.
[power]
workload = "+test=workload"
from_ns  = "classified_from_ns"
to_ns    = "classified_to_ns"
