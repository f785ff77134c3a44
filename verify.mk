# Verification targets, included by the Makefile

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/$(SRAM).v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p[1:].replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
VERILATOR_SIM = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --output-split-cfuncs 1000 -j $(THREADS)

.PHONY: model-test bench bench-fails lane-unit signoff-function

# Reference model and its vectors
model-test:
	cd model && python3 -B -m unittest test_hatysa_model

# Top-level bench on the RTL, each run as sign-off runs it
# A run is named by its plusargs joined with commas. The verdict is the
# bench's own BENCH PASS line, because Verilator ends the log with its own
# report after it.
BENCH_LOG_DIR ?= build/bench

bench: build/bench/sim/Vhatysa_eq_tb
	@mkdir -p $(BENCH_LOG_DIR)
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_LOG_DIR)/$$run.log; \
	    build/bench/sim/Vhatysa_eq_tb +$$(echo $$run | sed 's/,/ /g') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "$$run: BENCH PASS"; \
	    else \
	        echo "$$run: BENCH FAIL, exit $$status: $$(grep -m 1 '^error\|%Error' $$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# A workload run that its watchdog stops after 1 us must fail.
BENCH_CASE_DIR ?= build/bench/cases

bench-fails: build/bench/sim/Vhatysa_eq_tb
	@mkdir -p $(BENCH_CASE_DIR)
	if $(MAKE) --no-print-directory bench BENCH_RUNS=test=workload,+seed=1,+limit_us=1 BENCH_LOG_DIR=$(BENCH_CASE_DIR) \
	    > $(BENCH_CASE_DIR)/bench.log 2>&1; then \
	    echo "bench passed a run stopped by its watchdog"; exit 1; fi
	grep '^test=workload,+seed=1,+limit_us=1: BENCH FAIL, exit 0: error at .*watchdog' $(BENCH_CASE_DIR)/bench.log
	@echo "bench refused the run stopped by its watchdog"

build/bench/sim/Vhatysa_eq_tb: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p build/bench
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir build/bench/sim -Itb -Irtl \
	    $(RTL_FILES) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > build/bench/build.log 2>&1

# The lane's own bench against an integer reference of the arithmetic
# The bench connects the lane by port name and predates its saturation flag,
# so it runs on a copy of the lane under another name behind a wrapper that
# leaves the flag open.
LANE_UNIT_RTL = rtl/hatysa_carry_add.sv rtl/hatysa_accumulate.sv rtl/hatysa_product_scale.sv rtl/hatysa_tap_update.sv \
    rtl/hatysa_booth_encoder.sv rtl/hatysa_booth_row.sv rtl/hatysa_csa.sv rtl/hatysa_compressor_tree.sv \
    rtl/hatysa_product_pair.sv rtl/hatysa_complex_multiplier.sv rtl/hatysa_clock_gate.sv

lane-unit:
	@mkdir -p build/lane
	sed 's/^module hatysa_lane (/module hatysa_lane_flagged (/' rtl/hatysa_lane.sv > build/lane/hatysa_lane_flagged.sv
	grep -q '^module hatysa_lane_flagged (' build/lane/hatysa_lane_flagged.sv
	$(VERILATOR_SIM) --top-module hatysa_lane_unit_tb -Mdir build/lane/unit -Irtl \
	    tb/unit/hatysa_lane_unit.vlt tb/unit/hatysa_lane_unit_tb.sv tests/cases/hatysa_lane_unit_wrapper.sv \
	    build/lane/hatysa_lane_flagged.sv $(LANE_UNIT_RTL) tb/models/sg13g2_slgcp_1.v > build/lane/unit.log 2>&1
	build/lane/unit/Vhatysa_lane_unit_tb +seed=1 > build/lane/unit_run.log 2>&1
	grep -B2 -x PASS build/lane/unit_run.log

# Sign-off's function group on the sources: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
# Gate-level checks on the final database, for verify.mk.
# GATE_FLOW names the flow folder that holds final.odb and final.spef
# (build/flow/run6 for the routed run 6).
GATE_FLOW ?= $(OUT)
POWER_RUNS := workload idle masked8

.PHONY: power-ratio power-ratio-fails scan-shift scan-shift-fails

# Standard-cell power at idle and with eight elements masked, against the workload
power-ratio:
	python3 scripts/power_ratio.py --flow $(GATE_FLOW)

# The VCDs of power-ratio under a 1% idle target, and a VCD of the wrong scope, must both fail.
power-ratio-fails:
	@mkdir -p build/gate/cases
	if POWER_IDLE_MAX=0.01 python3 scripts/power_ratio.py --flow $(GATE_FLOW) --out build/gate/cases \
	    $(foreach run,$(POWER_RUNS),--vcd $(run)=build/gate/power/$(run).vcd) > build/gate/cases/power_target.log; then \
	    echo "power_ratio passed an idle target of 1%"; exit 1; fi
	grep -q '^idle / workload = .*: FAIL' build/gate/cases/power_target.log
	if python3 scripts/power_ratio.py --flow $(GATE_FLOW) --out build/gate/cases \
	    $(foreach run,$(POWER_RUNS),--vcd $(run)=tests/cases/power_wrong_scope.vcd) > build/gate/cases/power_scope.log; then \
	    echo "power_ratio passed a VCD of the wrong scope"; exit 1; fi
	grep -q '^POWER FAIL: only 0.0% of the pins of workload' build/gate/cases/power_scope.log
	@echo "power_ratio refused both bad inputs"

# Flush and pattern shift through all nine chains of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --flow $(GATE_FLOW)

# A copy with the scan inputs of two registers swapped must fail on chains 2 and 3.
scan-shift-fails: scan-shift
	python3 tests/cases/scan_swap.py build/gate/final.v build/gate/cases/scan_swap.v
	if python3 scripts/scan_shift.py --flow $(GATE_FLOW) --netlist build/gate/cases/scan_swap.v \
	    --lengths-from build/gate/final.v > build/gate/cases/scan_swap.log; then \
	    echo "scan_shift passed a netlist with two scan inputs swapped"; exit 1; fi
	grep -q '^chain 2: [0-9]* registers, .* wrong' build/gate/cases/scan_swap.log
	grep -q '^chain 3: [0-9]* registers, .* wrong' build/gate/cases/scan_swap.log
	@echo "scan_shift refused the swapped chains"

# Four-state simulation: no control output is unknown after reset
.PHONY: four-state four-state-fails bench-random bench-random-fails
four-state:
	scripts/four_state_sim.sh > /dev/null

# Leaving the ring reset out must leave ring_out_data unknown, and fail.
four-state-fails:
	if scripts/four_state_sim.sh +omit_reset=ring > build/four_state_omit.log 2>&1; then \
	    echo "four_state_sim passed with the ring reset left out"; exit 1; fi
	@echo "four_state_sim refused the run without a ring reset"

# The review and reset runs from a random power-up state of every register,
# each seed setting both the bench's stimulus and Verilator's power-up values
BENCH_RANDOM_DIR ?= build/bench_random
BENCH_RANDOM_RTL ?= $(RTL_FILES)
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8

bench-random: $(BENCH_RANDOM_DIR)/sim/Vhatysa_eq_tb
	failed=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	    for test in review resets; do \
	        log=$(BENCH_RANDOM_DIR)/$$test.seed$$seed.log; \
	        $(BENCH_RANDOM_DIR)/sim/Vhatysa_eq_tb +test=$$test +seed=$$seed +verilator+seed+$$seed \
	            +verilator+rand+reset+2 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	        if tail -n 5 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	            echo "test=$$test seed=$$seed: BENCH PASS"; \
	        else \
	            echo "test=$$test seed=$$seed: BENCH FAIL: $$(grep -m 1 '^error\|%Error' $$log)"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

$(BENCH_RANDOM_DIR)/sim/Vhatysa_eq_tb: $(DESIGN_JSON) $(BENCH_RANDOM_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_RANDOM_DIR)
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir $(BENCH_RANDOM_DIR)/sim -Itb -Irtl \
	    $(BENCH_RANDOM_RTL) $(BENCH_FILES) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) > $(BENCH_RANDOM_DIR)/build.log 2>&1

# A copy of the RTL whose framing registers have lost their reset passes the
# review run from a zero start and must fail it from a random one. (The
# pending image's reset, the earlier case, is now also cleared while the
# core sees the ring's reset synchronizer at 0 after a core reset, so its
# loss no longer shows.)
BENCH_BROKEN_DIR = $(BENCH_RANDOM_DIR)/framing_no_reset

bench-random-fails:
	@mkdir -p $(BENCH_BROKEN_DIR)
	patch -s -o - rtl/hatysa_control.sv tests/cases/framing_no_reset.patch > $(BENCH_BROKEN_DIR)/hatysa_control.sv
	if $(MAKE) --no-print-directory bench-random BENCH_RANDOM_DIR=$(BENCH_BROKEN_DIR) \
	    BENCH_RANDOM_RTL="$(subst rtl/hatysa_control.sv,$(BENCH_BROKEN_DIR)/hatysa_control.sv,$(RTL_FILES))" \
	    > $(BENCH_BROKEN_DIR)/bench_random.log 2>&1; then \
	    echo "bench-random passed the RTL with the framing registers' reset removed"; exit 1; fi
	grep '^test=review seed=[0-9]*: BENCH FAIL' $(BENCH_BROKEN_DIR)/bench_random.log
	$(BENCH_BROKEN_DIR)/sim/Vhatysa_eq_tb +test=review +seed=1 +period_ns=$(PERIOD_NS) > $(BENCH_BROKEN_DIR)/zero_start.log 2>&1
	tail -n 5 $(BENCH_BROKEN_DIR)/zero_start.log | grep -q '^BENCH PASS'
	@echo "bench-random refused the RTL with the framing registers' reset removed"
