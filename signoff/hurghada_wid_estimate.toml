# ---------------------------------------------------------------------------
# hurghada_wid_estimate.toml: power of an intermediate routed database
# ---------------------------------------------------------------------------

# Only the power check is run with this configuration (make
# power-estimate). It reads a copy of a routed database in build/estimate,
# by default the one after the ECO stage, whose clock edits are the last
# that the flow makes to the tree, with the sign-off workload and window.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

patience = 4

[power]
workload = "+test=workload"
from_ns  = "classified_from_ns"
to_ns    = "classified_to_ns"

[files]
synth = "build/estimate/1_synth.v"
odb   = "build/estimate/6_final.odb"
gds   = "build/estimate/6_final.gds"

[decks]
extra_rules = false
