# Hatysa-EQ drill: a metal-only ECO on the routed block, signed off with the block's limits
# The chip feeds the block where its TopMetal2 rails cross the TopMetal1 straps.
include = ["signoff/hatysa_eq.limits.toml", "signoff/hatysa_eq.feeds.toml"]
name = "hatysa_eq-drill"
design = "design.json"
patience = 3

# The base flow folder; -D base=build/flow/NAME starts from another run
[vars]
base = "build/flow/hatysa_eq"

# The drill keeps the function, so the base's netlist is the reference.
[files]
synth = "$base/synth.v"
odb = "build/eco/drill/fill.odb"
gds = "build/eco/drill/final.gds"

# Cells, fill cells and pins stay as the base placed them. The listed layers
# are the ones that must not change: the grid's TopMetal1 and the chip's
# TopMetal2, with their vias. Metal1 to Metal5 carry the new wires and fill.
[frozen]
start = "$base/fill.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Each swap renames two cells, which sign-off counts as moved.
[[goal]]
figure = "cells_moved"
min = 4
max = 4

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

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
