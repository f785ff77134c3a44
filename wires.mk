# Wires of an ECO against its base, included by the Makefile
WIRE_DIFF_DIR = build/eco/wires/$(ECO)

.PHONY: eco-wire-diff eco-wire-diff-fails

# Every net whose wires differ between the base's filled database and the
# ECO's, and the fill on each. It compares what is built and builds nothing.
eco-wire-diff:
	@mkdir -p $(WIRE_DIFF_DIR)
	WIRE_BASE=$(BASE)/fill.odb WIRE_ECO=$(ECO_DIR)/fill.odb WIRE_PATCH_REPORT=$(ECO_DIR)/reports/patch.rpt \
	    WIRE_REPORT=$(WIRE_DIFF_DIR)/wires.rpt $(OPENROAD) scripts/eco_wire_diff.tcl > $(WIRE_DIFF_DIR)/wires.log 2>&1 \
	    || { tail -n 1 $(WIRE_DIFF_DIR)/wires.log; exit 1; }
	tail -n 1 $(WIRE_DIFF_DIR)/wires.log

# The base against itself with the ECO's patch report, as if the patch had
# never been applied, must fail on every net that the patch touched.
eco-wire-diff-fails:
	@mkdir -p $(WIRE_DIFF_DIR)
	if WIRE_BASE=$(BASE)/fill.odb WIRE_ECO=$(BASE)/fill.odb WIRE_PATCH_REPORT=$(ECO_DIR)/reports/patch.rpt \
	    $(OPENROAD) scripts/eco_wire_diff.tcl > $(WIRE_DIFF_DIR)/unpatched.log 2>&1; then \
	    echo "eco_wire_diff.tcl passed the base against itself"; exit 1; fi
	grep "^WIRES FAIL: 0 nets differ, .*; touched nets with the base's wires and pins: " $(WIRE_DIFF_DIR)/unpatched.log
	@echo "eco_wire_diff.tcl refused the base against itself"
