# Verification targets, included by the Makefile

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/$(SRAM).v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p[1:].replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
VERILATOR_SIM = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --output-split-cfuncs 1000 -j $(THREADS)

.PHONY: model-test bench lane-unit function-signoff signoff-function

# Reference model and its vectors
model-test:
	cd model && python3 -B -m unittest test_hatysa_model

# Top-level bench on the RTL, each run as sign-off runs it
bench: build/bench/sim/Vhatysa_eq_tb
	for run in $(BENCH_RUNS); do \
	    build/bench/sim/Vhatysa_eq_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=7.27 > build/bench/$$run.log 2>&1; \
	    tail -n 1 build/bench/$$run.log | grep -q '^BENCH PASS' || { echo "$$run: $$(tail -n 1 build/bench/$$run.log)"; exit 1; }; \
	    echo "$$run: BENCH PASS"; \
	done

build/bench/sim/Vhatysa_eq_tb: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p build/bench
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir build/bench/sim -Itb -Irtl \
	    $(RTL_FILES) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > build/bench/build.log 2>&1

# The lane's own bench against an integer reference of the arithmetic
lane-unit:
	@mkdir -p build/lane
	$(VERILATOR_SIM) --top-module hatysa_lane_unit_tb -Mdir build/lane/unit -Irtl \
	    tb/unit/hatysa_lane_unit.vlt tb/unit/hatysa_lane_unit_tb.sv rtl/hatysa_lane.sv rtl/hatysa_clock_gate.sv \
	    tb/models/sg13g2_slgcp_1.v > build/lane/unit.log 2>&1
	build/lane/unit/Vhatysa_lane_unit_tb +seed=1 > build/lane/unit_run.log 2>&1
	grep -B2 -x PASS build/lane/unit_run.log

# Sign-off's function group on the sources: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
