# ---------------------------------------------------------------------------
# hurghada_wid.block.toml: block settings shared by both configurations
# ---------------------------------------------------------------------------

design = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The chains are stitched after placement, so the synthesized netlist and the
# RTL have no chain; functional comparison holds shift off.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# Scan ports in functional mode, where they idle: a quarter of their
# clock's period outside, as in the test modes (constraints, func.sdc)
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so the tester drives the resets"

# The two handshakes between the ring and pixel clocks (Interface, section
# 6.3 Crossings): each request and acknowledge is a level held until
# answered, taken into two-stage synchronizers. The pixel domain's running
# level, low while it is in reset, crosses the same way: it is the output
# register of the pixel reset synchronizer (u_pix_rst_sync.stage2).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.stat_ack", "u_ring.stat_req", "u_pix_rst_sync.stage2"]
reason = "four-phase request and acknowledge levels of the configuration and status transfers, and the pixel domain's running level, each into a two-stage synchronizer"

# The configuration shadow (ring clock) stays stable while the request is
# high; the pixel side loads it through the clock gate of its working
# configuration, enabled from the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow"]
reason = "configuration shadow held stable while the request is high, loaded on the synchronized request (u_cfg_req_sync)"

# The status snapshot (pixel clock) stays stable while the status request
# is high; the ring side copies it through a clock gate enabled from the
# synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot"]
to     = ["u_ring.u_port.status_copy"]
reason = "status snapshot held stable while the status request is high, copied on the synchronized request (u_stat_req_sync)"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Each rail is fed where the chip's TopMetal2 straps cross the block's top
# and bottom edges: two straps over the full height, one above the notch.
# The points stand 1 um inside the edges of the 2725.44 x 1950.48 um die.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 486.08, 1.0], ["TopMetal2", 486.08, 1949.48],
               ["TopMetal2", 1393.28, 1.0], ["TopMetal2", 1393.28, 1949.48],
               ["TopMetal2", 2300.48, 1949.48]]
sources.VSS = [["TopMetal2", 470.96, 1.0], ["TopMetal2", 470.96, 1949.48],
               ["TopMetal2", 1378.16, 1.0], ["TopMetal2", 1378.16, 1949.48],
               ["TopMetal2", 2285.36, 1949.48]]

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The LEF abstract and the Liberty models are committed for integration and
# must equal the ones that make handoff rebuilds from the final database
[[rebuilt]]
committed = "views/hurghada_wid.lef"
built     = "build/handoff/hurghada_wid.lef"

[[rebuilt]]
committed = "views/hurghada_wid_slow.lib"
built     = "build/handoff/hurghada_wid_slow.lib"

[[rebuilt]]
committed = "views/hurghada_wid_fast.lib"
built     = "build/handoff/hurghada_wid_fast.lib"
