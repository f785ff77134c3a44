# Hatysa-EQ release 1.4: the saturation flag as a metal-only ECO on the routed
# block, signed off with the block's limits and the chip's feeds
include = ["signoff/hatysa_eq.limits.toml", "signoff/hatysa_eq.feeds.toml"]
name = "hatysa_eq-saturation"
# The bench, model and vectors are the patched copy that make eco-source
# writes from eco/saturation/rtl.patch and bench.patch. No lock covers them.
design = "build/eco/saturation/design.json"
patience = 3

# The base flow folder; -D base=build/flow/NAME starts from another run
[vars]
base = "build/flow/hatysa_eq"

# The patched RTL's netlist is the reference of equiv, and the patched RTL
# that of rtl.
[files]
synth = "build/eco/saturation/synth.v"
odb = "build/eco/saturation/fill.odb"
gds = "build/eco/saturation/final.gds"

# Cells, fill cells and pins stay as the base placed them. The listed layers
# are the ones that must not change: the grid's TopMetal1 and the chip's
# TopMetal2, with their vias. Metal1 to Metal5 carry the new wires and fill.
[frozen]
start = "$base/fill.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Sign-off counts cells by name, so each of the seven spare flops that takes
# a new register's name is one cell added and one removed: the two tap flops,
# the lane flags, the sticky flag, status_hold[9] and the ring's
# status_copy[9]. Gates, repeaters and the spare clock gate keep their spare
# names, and no cell swaps names.
[[goal]]
figure = "cells_added"
min = 7
max = 7

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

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
reason = "outside pins, each released by its own hatysa_reset_sync"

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
