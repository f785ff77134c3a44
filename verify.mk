# Verification targets, included by the Makefile

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/$(SRAM).v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p[1:].replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
VERILATOR_SIM = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --output-split-cfuncs 1000 -j $(THREADS)

.PHONY: model-test bench lane-unit signoff-function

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
.PHONY: four-state four-state-fails bench-random
four-state:
	scripts/four_state_sim.sh > /dev/null

# Leaving the ring reset out must leave ring_out_data unknown, and fail.
four-state-fails:
	if scripts/four_state_sim.sh +omit_reset=ring > build/four_state_omit.log 2>&1; then \
	    echo "four_state_sim passed with the ring reset left out"; exit 1; fi
	@echo "four_state_sim refused the run without a ring reset"

# The review and reset runs from a random power-up state of every register.
# Both fail on the RTL today (listed in signoff/pending).
bench-random: build/bench/sim/Vhatysa_eq_tb
	for run in "test=review +seed=4" "test=resets +seed=6"; do \
	    build/bench/sim/Vhatysa_eq_tb +$$run +verilator+seed+1 +verilator+rand+reset+2 +period_ns=7.27 \
	        > build/bench/random.log 2>&1; \
	    tail -n 5 build/bench/random.log | grep -q '^BENCH PASS' || { echo "$$run: BENCH FAIL"; exit 1; }; \
	done

# The whole sign-off from a clean checkout: flow to GDS, the sign-off command
# and the project's own checks on the routed netlist. It takes hours.
.PHONY: signoff
signoff: signoff-full power-ratio scan-shift four-state
