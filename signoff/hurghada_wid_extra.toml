# ---------------------------------------------------------------------------
# hurghada_wid_extra.toml: the kit's extra DRC rules on a copied layout
# ---------------------------------------------------------------------------

# Only the drc check is run with this configuration (make extra-drc). It
# reads a copy of the final database and GDS in build/extra, so that a
# layout stays under check while the flow rebuilds build/flow. The extra
# rules run one thread each on the flat layout, so the time-out factor is
# raised well above the sign-off run's.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

patience = 24

[power]
workload = "+test=workload"
from_ns  = "classified_from_ns"
to_ns    = "classified_to_ns"

[files]
synth = "build/extra/1_synth.v"
odb   = "build/extra/6_final.odb"
gds   = "build/extra/6_final.gds"

[decks]
extra_rules = true
