# Hand mutants of the saturation flag, included by the Makefile

# Each patch in tests/cases/saturation_mutants goes on its own copy of rtl/,
# is built with the bench and runs every run of the design file. A mutant is
# caught when at least one run fails that passes on the unchanged RTL, which
# is built and run first. A run that already fails there can catch nothing,
# and is named. A patch that does not apply or build stops the target, since
# it caught nothing.
SATURATION_MUTANT_CASES = tests/cases/saturation_mutants
SATURATION_MUTANT_DIR = build/saturation_mutants
SATURATION_MUTANT_NAMES = $(patsubst $(SATURATION_MUTANT_CASES)/%.patch,%,$(wildcard $(SATURATION_MUTANT_CASES)/*.patch))
SATURATION_BASELINE = $(SATURATION_MUTANT_DIR)/unchanged_rtl

.PHONY: saturation-mutants saturation-mutants-fails
.PRECIOUS: $(SATURATION_MUTANT_DIR)/%/sim/Vhatysa_eq_tb

saturation-mutants: $(SATURATION_BASELINE)/logs/summary \
    $(patsubst %,$(SATURATION_MUTANT_DIR)/%/logs/summary,$(SATURATION_MUTANT_NAMES))
	@test -n "$(SATURATION_MUTANT_NAMES)" || { echo "make saturation-mutants: no patches in $(SATURATION_MUTANT_CASES)"; exit 1; }
	@runs=$(words $(BENCH_RUNS)); caught=0; \
	test $$(wc -l < $(SATURATION_BASELINE)/logs/summary) -eq $$runs \
	    || { echo "unchanged RTL: only $$(wc -l < $(SATURATION_BASELINE)/logs/summary) of $$runs runs finished"; exit 1; }; \
	sed -n 's/^\(.*\): BENCH FAIL.*/\1/p' $(SATURATION_BASELINE)/logs/summary > $(SATURATION_MUTANT_DIR)/baseline_failures; \
	if [ -s $(SATURATION_MUTANT_DIR)/baseline_failures ]; then \
	    echo "unchanged RTL: fails $$(paste -sd ' ' $(SATURATION_MUTANT_DIR)/baseline_failures), which catch nothing"; fi; \
	for name in $(SATURATION_MUTANT_NAMES); do \
	    summary=$(SATURATION_MUTANT_DIR)/$$name/logs/summary; \
	    failed=$$(sed -n 's/^\(.*\): BENCH FAIL.*/\1/p' $$summary | grep -v -x -F -f $(SATURATION_MUTANT_DIR)/baseline_failures | paste -sd ' '); \
	    if [ $$(wc -l < $$summary) -ne $$runs ]; then echo "$$name: only $$(wc -l < $$summary) of $$runs runs finished"; \
	    elif [ -n "$$failed" ]; then echo "$$name: caught by $$failed"; caught=$$((caught + 1)); \
	    else echo "$$name: SURVIVED, passed every run that passes on the unchanged RTL"; fi; \
	done; \
	echo "make saturation-mutants: $$caught of $(words $(SATURATION_MUTANT_NAMES)) mutants caught"; \
	[ $$caught -eq $(words $(SATURATION_MUTANT_NAMES)) ]

$(SATURATION_BASELINE)/sim/Vhatysa_eq_tb: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v
	rm -rf $(SATURATION_BASELINE)
	mkdir -p $(SATURATION_BASELINE)
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir $(@D) -Itb -Irtl $(RTL_FILES) $(BENCH_FILES) \
	    tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > $(SATURATION_BASELINE)/build.log 2>&1 \
	    || { tail -n 20 $(SATURATION_BASELINE)/build.log; exit 1; }

# -N and --fuzz=0 refuse a patch that is already applied or whose context has changed.
$(SATURATION_MUTANT_DIR)/%/sim/Vhatysa_eq_tb: $(SATURATION_MUTANT_CASES)/%.patch $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) \
    tb/models/sg13g2_slgcp_1.v
	rm -rf $(SATURATION_MUTANT_DIR)/$*
	mkdir -p $(SATURATION_MUTANT_DIR)/$*
	cp -r rtl $(SATURATION_MUTANT_DIR)/$*
	patch -s -N -t --fuzz=0 -p1 -d $(SATURATION_MUTANT_DIR)/$* < $<
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir $(@D) -Itb -I$(SATURATION_MUTANT_DIR)/$*/rtl \
	    $(patsubst rtl/%,$(SATURATION_MUTANT_DIR)/$*/rtl/%,$(RTL_FILES)) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v \
	    $(SRAM_MODELS) > $(SATURATION_MUTANT_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(SATURATION_MUTANT_DIR)/$*/build.log; exit 1; }

# The runs are repeated on every call, so that a summary is never stale.
$(SATURATION_MUTANT_DIR)/%/logs/summary: $(SATURATION_MUTANT_DIR)/%/sim/Vhatysa_eq_tb FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for run in $(BENCH_RUNS); do \
	    log=$(@D)/$$run.log; \
	    $< +$$(echo $$run | sed 's/,/ /g') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "$$run: BENCH PASS"; \
	    else \
	        echo "$$run: BENCH FAIL, exit $$status: $$(grep -m 1 '^error\|%Error' $$log)"; \
	    fi >> $@.new; \
	done
	@mv $@.new $@

# The unchanged RTL, given as a mutant with an empty patch, must pass every
# run and so fail the target.
SATURATION_MUTANT_FAILS_DIR = build/saturation_mutants_fails

saturation-mutants-fails:
	@mkdir -p $(SATURATION_MUTANT_FAILS_DIR)/cases
	test -e $(SATURATION_MUTANT_FAILS_DIR)/cases/unchanged.patch || : > $(SATURATION_MUTANT_FAILS_DIR)/cases/unchanged.patch
	if $(MAKE) --no-print-directory saturation-mutants SATURATION_MUTANT_CASES=$(SATURATION_MUTANT_FAILS_DIR)/cases \
	    SATURATION_MUTANT_DIR=$(SATURATION_MUTANT_FAILS_DIR)/mutants > $(SATURATION_MUTANT_FAILS_DIR)/mutants.log 2>&1; then \
	    echo "saturation-mutants passed the unchanged RTL"; exit 1; fi
	grep '^unchanged: SURVIVED, passed every run that passes on the unchanged RTL' $(SATURATION_MUTANT_FAILS_DIR)/mutants.log
	grep '^make saturation-mutants: 0 of 1 mutants caught' $(SATURATION_MUTANT_FAILS_DIR)/mutants.log
	@echo "saturation-mutants refused the unchanged RTL"
