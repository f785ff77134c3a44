# Hatysa-EQ sign-off configuration, following the implementation
# The chip feeds the block where its TopMetal2 rails cross the TopMetal1 straps
# (signoff/hatysa_eq.feeds.toml, written by make ir-feeds).
include = ["signoff/hatysa_eq.limits.toml", "signoff/hatysa_eq.feeds.toml"]
design = "design.json"

# The decks and extraction run long on a die of this size
patience = 3

# The flow's build folder; -D flow=build/flow/NAME judges another run's layout
[vars]
flow = "build/flow/hatysa_eq"

[files]
synth = "$flow/synth.v"
# The database with its metal fill, so that the routing check traces the fill for shorts
odb = "$flow/fill.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hatysa_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hatysa_eq.shift.sdc"]

# Port budgets beyond the specification's, for the scan ports and for the
# shift mode, in which the tester drives every port at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "snap_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# With test_mode set, rst_n reaches snap_ready, so both resets are timed
# from the shift clocks' edges.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 0.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches nine chains after global placement, and the RTL ties scan_out low"

# Resets, asserted asynchronously and released through two flops
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each released by a hatysa_reset_sync in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "the core's released reset clears the ring's image flag, released again on ring_clk by its own hatysa_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the reset pins directly"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held for a whole test or for operation"

# Configuration image, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["image_toggle"]
reason = "toggle of a new image, two flops in hatysa_sync"

[[crossing]]
scheme = "qualified"
from = ["config_image"]
reason = "held while its toggle crosses; the core copies it when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "core request for the image after a core reset, two flops in hatysa_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_ready"]
reason = "ring node out of reset, two flops in hatysa_sync; the core clears its pending image while it reads 0"

# Status, core to ring, and its acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["status_toggle"]
reason = "toggle of a new status word, two flops in hatysa_sync"

[[crossing]]
scheme = "qualified"
from = ["status_hold"]
reason = "held until the ring acknowledges; the ring copies it when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["status_ack"]
reason = "ring acknowledge of the status word, two flops in hatysa_sync"

[power]
mode = "func"
