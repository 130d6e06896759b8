# ---------------------------------------------------------------------------
# hurghada_wid_bist.toml: static drop under BIST activity
# ---------------------------------------------------------------------------

# The block's settings and limits, with power taken over the BIST
# run of the testbench, from the configuration update that starts it to
# the status read that shows it done. Seven groups run at most two line
# buffers and one label bank at a time; the drop is held to the same
# limit as in normal operation.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

# The time-out factor, the files and the deck choice are kept out of the
# shared block settings, because an included setting can't be overridden
# and the extra-rules configuration needs its own.
patience = 4

[power]
workload = "+test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"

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
