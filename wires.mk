# Wires of an ECO against its base, included by the Makefile
WIRE_DIFF_DIR = build/eco/wires/$(ECO)

.PHONY: eco-wire-diff eco-wire-diff-fails eco-db-diff eco-db-diff-fails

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

# Every difference between the base's filled database and the ECO's, net by
# net and by class: nets, pins, attributes, access points, wires, special
# wires, guides and fill.
DB_DIFF_DIR = build/eco/db_diff/$(ECO)

eco-db-diff:
	@mkdir -p $(DB_DIFF_DIR)
	DB_DIFF_BASE=$(BASE)/fill.odb DB_DIFF_ECO=$(ECO_DIR)/fill.odb DB_DIFF_PATCH_REPORT=$(ECO_DIR)/reports/patch.rpt \
	    DB_DIFF_REPORT=$(DB_DIFF_DIR)/db_diff.rpt $(OPENROAD) scripts/eco_db_diff.tcl > $(DB_DIFF_DIR)/db_diff.log 2>&1 \
	    || { tail -n 1 $(DB_DIFF_DIR)/db_diff.log; exit 1; }
	tail -n 1 $(DB_DIFF_DIR)/db_diff.log

# The base against itself with the ECO's patch report must fail on every net
# that the patch touched, and a missing database must stop the comparison.
eco-db-diff-fails:
	@mkdir -p $(DB_DIFF_DIR)
	if DB_DIFF_BASE=$(BASE)/fill.odb DB_DIFF_ECO=$(BASE)/fill.odb DB_DIFF_PATCH_REPORT=$(ECO_DIR)/reports/patch.rpt \
	    $(OPENROAD) scripts/eco_db_diff.tcl > $(DB_DIFF_DIR)/unpatched.log 2>&1; then \
	    echo "eco_db_diff.tcl passed the base against itself"; exit 1; fi
	grep "^DB DIFF FAIL: 0 nets with other wires, .*; touched nets with the base's wire: " $(DB_DIFF_DIR)/unpatched.log
	if DB_DIFF_BASE=$(BASE)/fill.odb DB_DIFF_ECO=$(DB_DIFF_DIR)/missing.odb DB_DIFF_PATCH_REPORT=$(ECO_DIR)/reports/patch.rpt \
	    $(OPENROAD) scripts/eco_db_diff.tcl > $(DB_DIFF_DIR)/missing.log 2>&1; then \
	    echo "eco_db_diff.tcl passed a missing database"; exit 1; fi
	grep "^DB DIFF FAIL: no database $(DB_DIFF_DIR)/missing.odb$$" $(DB_DIFF_DIR)/missing.log
	@echo "eco_db_diff.tcl refused the base against itself and a missing database"
