# Spare cells and their clock slots, included by the Makefile

FLOW ?= build/flow/hatysa_eq
SPARE_OUT ?= build/spares
SPARE_CASES = $(SPARE_OUT)/cases
SPARE_DB ?= $(FLOW)/final.odb
SPARE_SPEF ?= $(if $(filter $(FLOW)/final.odb,$(SPARE_DB)),$(wildcard $(FLOW)/final.spef))

.PHONY: spare-report spare-report-fails spare-report-mix-fails

# It reads the database of FLOW as it is and rebuilds nothing.
spare-report:
	test -e $(SPARE_DB)
	@mkdir -p $(SPARE_OUT)
	OUT=$(FLOW) SPARE_DB=$(SPARE_DB) SPARE_SPEF=$(SPARE_SPEF) SPARE_OUT=$(SPARE_OUT) \
	    $(OPENROAD) -log $(SPARE_OUT)/spare_report.log scripts/spare_report.tcl

# A copy without the cluster that covers the farthest register must fail on
# reach and on the gap in the cluster numbers. The case prints the lines to
# expect. The copies are timed on placement estimates alone.
spare-report-fails:
	test -e $(SPARE_DB)
	@mkdir -p $(SPARE_CASES)
	SPARE_DB=$(SPARE_DB) SPARE_CASE=$(SPARE_CASES)/cluster_removed.odb \
	    $(OPENROAD) -log $(SPARE_CASES)/cluster_removed_case.log tests/cases/spare_cluster_removed.tcl
	if OUT=$(FLOW) SPARE_DB=$(SPARE_CASES)/cluster_removed.odb SPARE_OUT=$(SPARE_CASES) SPARE_NAME=cluster_removed \
	    $(OPENROAD) -log $(SPARE_CASES)/cluster_removed.log scripts/spare_report.tcl > /dev/null; then \
	    echo "spare_report passed a block without one of its clusters"; exit 1; fi
	grep -q '^SPARE REPORT FAILED: ' $(SPARE_CASES)/cluster_removed.log
	sed -n 's/^SPARE CASE EXPECT: //p' $(SPARE_CASES)/cluster_removed_case.log > $(SPARE_CASES)/cluster_removed.expect
	grep -q 'largest register distance' $(SPARE_CASES)/cluster_removed.expect
	while read -r line; do grep -qxF -- "$$line" $(SPARE_CASES)/cluster_removed.log || \
	    { echo "missing from the report: $$line"; exit 1; }; done < $(SPARE_CASES)/cluster_removed.expect
	@echo "spare_report refused the block without $$(sed -n 's/^SPARE CASE: removed \(spare_c[0-9]*\).*/\1/p' \
	    $(SPARE_CASES)/cluster_removed_case.log)"

# A copy whose first cluster has no xor2 must fail on the mix.
spare-report-mix-fails:
	test -e $(SPARE_DB)
	@mkdir -p $(SPARE_CASES)
	SPARE_DB=$(SPARE_DB) SPARE_CASE=$(SPARE_CASES)/kind_missing.odb \
	    $(OPENROAD) -log $(SPARE_CASES)/kind_missing_case.log tests/cases/spare_kind_missing.tcl
	if OUT=$(FLOW) SPARE_DB=$(SPARE_CASES)/kind_missing.odb SPARE_OUT=$(SPARE_CASES) SPARE_NAME=kind_missing \
	    $(OPENROAD) -log $(SPARE_CASES)/kind_missing.log scripts/spare_report.tcl > /dev/null; then \
	    echo "spare_report passed a cluster without xor2"; exit 1; fi
	grep -q '^SPARE REPORT FAILED: ' $(SPARE_CASES)/kind_missing.log
	sed -n 's/^SPARE CASE EXPECT: //p' $(SPARE_CASES)/kind_missing_case.log > $(SPARE_CASES)/kind_missing.expect
	grep -q 'lacks xor2' $(SPARE_CASES)/kind_missing.expect
	while read -r line; do grep -qxF -- "$$line" $(SPARE_CASES)/kind_missing.log || \
	    { echo "missing from the report: $$line"; exit 1; }; done < $(SPARE_CASES)/kind_missing.expect
	@echo "spare_report refused a cluster without xor2"
