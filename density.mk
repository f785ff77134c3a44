# Window density margins
# The kit's density deck, run by sign-off, decides pass or fail. This reports
# how far the worst window of each window rule sits from its limit.
DENSITY_DIR := build/density
GDS ?= $(OUT)/final.gds

.PHONY: density-windows density-windows-fails

density-windows:
	@test -e $(GDS) || { echo "density-windows: $(GDS) does not exist"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) scripts/density_windows.py $(GDS) --summary $(DENSITY_DIR)/windows.txt \
	    --windows $(DENSITY_DIR)/windows_all.txt

# The layout with its metal fill deleted must fail the 25% window minimum on
# Metal2 to Metal5. The script ends with status 3 on a failed rule, so an
# error or a crash (2 or 1) fails the case too.
density-windows-fails:
	@test -e $(GDS) || { echo "density-windows-fails: $(GDS) does not exist"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	rm -f $(DENSITY_DIR)/unfilled.gds $(DENSITY_DIR)/unfilled_windows.txt
	$(PYTHON_EXE) tests/cases/density_unfilled.py $(GDS) $(DENSITY_DIR)/unfilled.gds
	$(PYTHON_EXE) scripts/density_windows.py $(DENSITY_DIR)/unfilled.gds --summary $(DENSITY_DIR)/unfilled_windows.txt \
	    > $(DENSITY_DIR)/unfilled.log 2>&1; status=$$?; \
	if [ $$status -ne 3 ]; then cat $(DENSITY_DIR)/unfilled.log; \
	    echo "density_windows.py ended with $$status on the unfilled layout, not with a failed rule"; exit 1; fi
	for rule in M2Fil.h M3Fil.h M4Fil.h M5Fil.h; do \
	    grep -q "^$$rule min 25.00 .* fail$$" $(DENSITY_DIR)/unfilled_windows.txt || \
	        { echo "$$rule did not fail on the unfilled layout"; exit 1; }; \
	done
	grep 'DENSITY FAIL: .* window rules' $(DENSITY_DIR)/unfilled.log
	@echo "density_windows.py failed the unfilled layout on M2Fil.h to M5Fil.h"
