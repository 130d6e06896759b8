# ---------------------------------------------------------------------------
# hurghada_wid.toml: sign-off configuration of the block
# ---------------------------------------------------------------------------

# The block's settings are shared with the configuration for the drop
# under BIST activity (hurghada_wid_bist.toml); only the power window
# differs.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

# The time-out factor, the files and the deck choice are kept out of the
# shared block settings, because an included setting can't be overridden
# and the extra-rules configuration needs its own.
patience = 4

# Power is taken over the workload's classified lines only, the
# specification's peak activity (FIGURE low_share_pct), and not over the
# unclassified lines after reset.
[power]
workload = "+test=workload"
from_ns  = "classified_from_ns"
to_ns    = "classified_to_ns"

# ---------------------------------------------------------------------------
# Layout and decks
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# The kit's main rules run in full. Its extra rules run one thread each on
# the flat layout and take hours on this core, so they run in a
# configuration of their own (hurghada_wid_extra.toml).
[decks]
extra_rules = false
