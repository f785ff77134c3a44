# Reset-order and cut-block bench, included by the Makefile

ORDER_BENCH_DIR := build/order_bench
ORDER_BENCH_FILES := tests/bench/hatysa_eq_order_pkg.sv tests/bench/hatysa_eq_order_tb.sv
ORDER_ORDERS := core_first ring_first overlap together
ORDER_SEQUENCES := masked_one masked_two fresh_cut
ORDER_RESET_SEEDS ?= $(shell seq 1 256)
ORDER_CUT_SEEDS ?= $(shell seq 1 32)
ORDER_RING_SEEDS ?= $(shell seq 1 4)
ORDER_RING_CYCLES := $(shell seq -8 10)
ORDER_RING_EDGE_CYCLES := -24 -16 -8 0

.PHONY: order-bench order-bench-fails order-bench-ring-fails

# every reset order and cut sequence, one run per seed
define order_run_list
	@mkdir -p $(dir $(1))
	for order in $(ORDER_ORDERS); do \
	    for seed in $(ORDER_RESET_SEEDS); do echo "test=reset_order order=$$order seed=$$seed"; done; \
	done > $(1)
	for sequence in $(ORDER_SEQUENCES); do \
	    for seed in $(ORDER_CUT_SEEDS); do echo "test=cut_blocks sequence=$$sequence seed=$$seed"; done; \
	done >> $(1)
endef

# ring reset around the strobe of an image frame, appended to a run list
define ring_run_list
	for seed in $(ORDER_RING_SEEDS); do \
	    for cycle in $(ORDER_RING_CYCLES); do \
	        for point in clk_before clk_after; do echo "test=ring_reset_crossing cycle=$$cycle point=$$point seed=$$seed"; done; \
	    done; \
	    for cycle in $(ORDER_RING_EDGE_CYCLES); do \
	        for point in ring_before ring_after; do echo "test=ring_reset_crossing cycle=$$cycle point=$$point seed=$$seed"; done; \
	    done; \
	done >> $(1)
endef

order-bench: $(ORDER_BENCH_DIR)/sim/Vhatysa_eq_order_tb
	$(call order_run_list,$(ORDER_BENCH_DIR)/runs.txt)
	$(call ring_run_list,$(ORDER_BENCH_DIR)/runs.txt)
	tests/bench/order_runs.sh $< $(ORDER_BENCH_DIR)/logs $(PERIOD_NS) $(THREADS) $(ORDER_BENCH_DIR)/runs.txt

$(ORDER_BENCH_DIR)/sim/Vhatysa_eq_order_tb: $(DESIGN_JSON) $(RTL_FILES) $(ORDER_BENCH_FILES)
	@mkdir -p $(ORDER_BENCH_DIR)
	$(VERILATOR_SIM) --top-module hatysa_eq_order_tb -Mdir $(ORDER_BENCH_DIR)/sim -Irtl \
	    $(RTL_FILES) $(ORDER_BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > $(ORDER_BENCH_DIR)/build.log 2>&1

# The RTL of release 2.0 (b64bf3c) must fail both tests. With the core reset released first it can
# start the engine on the ring's power-up image, and after a cut block it reads a zero tap where the
# filter bank holds another. Its files come from git, so the target fails without the history.
ORDER_BASE := b64bf3c
ORDER_BASE_DIR := $(ORDER_BENCH_DIR)/base

order-bench-fails:
	@mkdir -p $(ORDER_BASE_DIR)/rtl
	git show $(ORDER_BASE):design.json > $(ORDER_BASE_DIR)/design.json.new
	for file in design.json $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	        $(ORDER_BASE_DIR)/design.json.new); do \
	    git show $(ORDER_BASE):$$file > $(ORDER_BASE_DIR)/$$file.new || exit 1; \
	    cmp -s $(ORDER_BASE_DIR)/$$file.new $(ORDER_BASE_DIR)/$$file && rm $(ORDER_BASE_DIR)/$$file.new \
	        || mv $(ORDER_BASE_DIR)/$$file.new $(ORDER_BASE_DIR)/$$file; \
	done
	$(MAKE) --no-print-directory $(ORDER_BASE_DIR)/sim/Vhatysa_eq_order_tb \
	    ORDER_BASE_RTL="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	        $(ORDER_BASE_DIR)/design.json $(ORDER_BASE_DIR))"
	$(call order_run_list,$(ORDER_BASE_DIR)/runs.txt)
	if tests/bench/order_runs.sh $(ORDER_BASE_DIR)/sim/Vhatysa_eq_order_tb $(ORDER_BASE_DIR)/logs $(PERIOD_NS) $(THREADS) \
	    $(ORDER_BASE_DIR)/runs.txt > $(ORDER_BASE_DIR)/runs.log; then \
	    echo "the order bench passed the RTL of $(ORDER_BASE)"; exit 1; fi
	grep '^test=reset_order order=core_first seed=[0-9]*: BENCH FAIL, exit 0: error at .*: tap_valid at edge [0-9]* before the start frame' \
	    $(ORDER_BASE_DIR)/runs.log
	grep -l 'status read back as [0-9a-f]* before the start frame' $(ORDER_BASE_DIR)/logs/test=reset_order,order=core_first,*.log
	grep '^test=cut_blocks sequence=masked_one seed=[0-9]*: BENCH FAIL, exit 0: error at .*: tap of element 3 bin' $(ORDER_BASE_DIR)/runs.log
	grep '^test=cut_blocks sequence=masked_two seed=[0-9]*: BENCH FAIL, exit 0: error at .*: tap of element 3 bin' $(ORDER_BASE_DIR)/runs.log
	grep '^test=cut_blocks sequence=fresh_cut seed=[0-9]*: BENCH FAIL, exit 0: error at .*: tap of element [0-9]* bin' $(ORDER_BASE_DIR)/runs.log
	@echo "the order bench refused the RTL of $(ORDER_BASE)"

$(ORDER_BASE_DIR)/sim/Vhatysa_eq_order_tb: $(ORDER_BASE_DIR)/design.json $(ORDER_BASE_RTL) $(ORDER_BENCH_FILES)
	$(VERILATOR_SIM) --top-module hatysa_eq_order_tb -Mdir $(ORDER_BASE_DIR)/sim -I$(ORDER_BASE_DIR)/rtl \
	    $(ORDER_BASE_RTL) $(ORDER_BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > $(ORDER_BASE_DIR)/build.log 2>&1

# A copy of the RTL whose core withdraws the pending image on a ring reset even while the engine runs
# must fail the ring reset test. The engine then stops at the first block after the frame, and the
# status read in that block shows it.
ORDER_RING_FAULT_DIR := $(ORDER_BENCH_DIR)/ring_fault

order-bench-ring-fails:
	@mkdir -p $(ORDER_RING_FAULT_DIR)
	patch -s -o - rtl/hatysa_core_config.sv tests/cases/ring_reset_withdraws.patch > $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv.new
	cmp -s $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv.new $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv \
	    && rm $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv.new \
	    || mv $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv.new $(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv
	$(MAKE) --no-print-directory $(ORDER_RING_FAULT_DIR)/sim/Vhatysa_eq_order_tb \
	    ORDER_RING_FAULT_RTL="$(subst rtl/hatysa_core_config.sv,$(ORDER_RING_FAULT_DIR)/hatysa_core_config.sv,$(RTL_FILES))"
	rm -f $(ORDER_RING_FAULT_DIR)/runs.txt
	$(call ring_run_list,$(ORDER_RING_FAULT_DIR)/runs.txt)
	if tests/bench/order_runs.sh $(ORDER_RING_FAULT_DIR)/sim/Vhatysa_eq_order_tb $(ORDER_RING_FAULT_DIR)/logs $(PERIOD_NS) $(THREADS) \
	    $(ORDER_RING_FAULT_DIR)/runs.txt > $(ORDER_RING_FAULT_DIR)/runs.log; then \
	    echo "the ring reset test passed the RTL that withdraws a running engine's image"; exit 1; fi
	if grep ': BENCH PASS$$' $(ORDER_RING_FAULT_DIR)/runs.log; then \
	    echo "some ring reset runs passed the RTL that withdraws a running engine's image"; exit 1; fi
	grep '^test=ring_reset_crossing cycle=[-0-9]* point=clk_[a-z]* seed=[0-9]*: BENCH FAIL, exit 0: error at .*: status after the ring reset read back as' \
	    $(ORDER_RING_FAULT_DIR)/runs.log
	@echo "the ring reset test refused the RTL that withdraws a running engine's image"

$(ORDER_RING_FAULT_DIR)/sim/Vhatysa_eq_order_tb: $(DESIGN_JSON) $(ORDER_RING_FAULT_RTL) $(ORDER_BENCH_FILES)
	$(VERILATOR_SIM) --top-module hatysa_eq_order_tb -Mdir $(ORDER_RING_FAULT_DIR)/sim -Irtl \
	    $(ORDER_RING_FAULT_RTL) $(ORDER_BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > $(ORDER_RING_FAULT_DIR)/build.log 2>&1
