# ---------------------------------------------------------------------------
# hurghada_wid_bist.toml: static drop under BIST activity
# ---------------------------------------------------------------------------

# The block's settings and limits, with power taken over the BIST
# run of the testbench, from the configuration update that starts it to
# the status read that shows it done. Seven groups run at most two line
# buffers and one label bank at a time; the drop is held to the same
# limit as in normal operation.
include = ["signoff/hurghada_wid.limits.toml", "signoff/hurghada_wid.block.toml"]

[power]
workload = "+test=bist"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
