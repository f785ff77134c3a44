# Hatysa-EQ build

DESIGN := hatysa_eq
THREADS ?= 4
DESIGN_JSON ?= design.json
OUT := build/flow/$(DESIGN)
VIEW_DIR := build/flow/sram_libs
BLOCK_DIR := flow/$(DESIGN)
FLOW_LIB := flow/lib
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))')

# Core clock period for every bench run, as sign-off passes it
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

export THREADS OUT VIEW_DIR BLOCK_DIR FLOW_LIB
export SDC := constraints/$(DESIGN).flow.sdc
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -threads $(THREADS) -exit
TOOLS = $(shell yosys -V) $(shell openroad -version)

.PHONY: all sram-libs synth floorplan place place-report place-picture cts grt route eco eco-close final final-modes gds signoff-full ci ci-flow \
        check-flow check-floorplan check-floorplan-fails signoff-early pin-order clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# A stage reruns only when the digest of its inputs changes. The digest file is
# rewritten only then, so checkouts with new file dates rebuild nothing.
define digest
	@mkdir -p $(@D)
	@{ echo "$(TOOLS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM views
# The kit's Liberty gives the read port's load limit as 6.4e-14 in a pF library,
# which stops repair_design. The copy states the intended 0.064 pF.
sram-libs: $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(VIEW_DIR)/$(SRAM)_$(corner).lib)

$(VIEW_DIR)/$(SRAM)_%.lib:
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $(PLATFORM_DIR)/lib/$(SRAM)_$*.lib > $@
	grep -q 'max_capacitance  : 0.064' $@

# Synthesis
synth: $(OUT)/synth.v

$(OUT)/synth.digest: $(DESIGN_JSON) FORCE | sram-libs
	$(call digest,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/abc.script $(FLOW_LIB)/adder_map.v \
	    $(BLOCK_DIR)/setup.tcl)

$(OUT)/synth.v: $(OUT)/synth.digest
	@mkdir -p $(OUT)/logs
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	    yosys -q -l $(OUT)/logs/synth.log -c $(FLOW_LIB)/synth.tcl

# Floorplan, pins and grid
floorplan: $(OUT)/floorplan.odb

$(OUT)/floorplan.digest: $(OUT)/synth.v FORCE
	$(call digest,$< $(VIEW_DIR)/*.lib $(FLOW_LIB)/common.tcl $(FLOW_LIB)/floorplan.tcl $(BLOCK_DIR)/setup.tcl \
	    $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pin_order.cfg $(BLOCK_DIR)/pdn.tcl $(SDC) $(FUNC_SDC))

$(OUT)/floorplan.odb: $(OUT)/floorplan.digest
	@mkdir -p $(OUT)/logs
	$(OPENROAD) -log $(OUT)/logs/floorplan.log $(FLOW_LIB)/floorplan.tcl

pin-order:
	tclsh $(BLOCK_DIR)/pin_order.tcl

# Placement
place: $(OUT)/place.odb

$(OUT)/place.digest: $(OUT)/floorplan.odb FORCE
	$(call digest,$< $(VIEW_DIR)/*.lib $(FLOW_LIB)/common.tcl $(FLOW_LIB)/place.tcl $(BLOCK_DIR)/setup.tcl \
	    $(wildcard $(BLOCK_DIR)/scan.tcl) $(wildcard $(BLOCK_DIR)/spares.tcl) $(wildcard $(BLOCK_DIR)/port_enables.tcl) \
	    $(SDC) $(FUNC_SDC))

$(OUT)/place.odb: $(OUT)/place.digest
	$(OPENROAD) -log $(OUT)/logs/place.log $(FLOW_LIB)/place.tcl

place-report: $(OUT)/place.odb
	STAGE=place $(OPENROAD) -log $(OUT)/logs/place_report.log $(FLOW_LIB)/report.tcl

# The GUI exits by itself, so the picture needs no display. The copy under
# runs/ is reduced to 16 colours to stay small.
place-picture: $(OUT)/place.odb
	STAGE=place PICTURE=$(OUT)/reports/place.png openroad -no_init -gui $(FLOW_LIB)/picture.tcl \
	    > $(OUT)/logs/place_picture.log 2>&1
	convert $(OUT)/reports/place.png -colors 16 runs/place_trial.png

# Clock tree and repair at both corners
cts: $(OUT)/cts.odb

$(OUT)/cts.digest: $(OUT)/place.odb FORCE
	$(call digest,$< $(VIEW_DIR)/*.lib $(FLOW_LIB)/common.tcl $(FLOW_LIB)/cts.tcl $(BLOCK_DIR)/setup.tcl \
	    $(BLOCK_DIR)/clock.tcl $(SDC) $(FUNC_SDC))

$(OUT)/cts.odb: $(OUT)/cts.digest
	$(OPENROAD) -log $(OUT)/logs/cts.log $(FLOW_LIB)/cts.tcl

# Global route
grt: $(OUT)/grt.odb

$(OUT)/grt.digest: $(OUT)/cts.odb FORCE
	$(call digest,$< $(FLOW_LIB)/common.tcl $(FLOW_LIB)/grt.tcl $(BLOCK_DIR)/setup.tcl $(SDC) $(FUNC_SDC))

$(OUT)/grt.odb: $(OUT)/grt.digest
	$(OPENROAD) -log $(OUT)/logs/grt.log $(FLOW_LIB)/grt.tcl

# Detailed route, with the router's own thread count from setup.tcl
route: $(OUT)/route.odb

$(OUT)/route.digest: $(OUT)/grt.odb FORCE
	$(call digest,$< $(FLOW_LIB)/common.tcl $(FLOW_LIB)/route.tcl $(BLOCK_DIR)/setup.tcl)

$(OUT)/route.odb: $(OUT)/route.digest
	$(OPENROAD) -log $(OUT)/logs/route.log $(FLOW_LIB)/route.tcl

# ECO on the routed database: repair on extracted parasitics, incremental route
eco: $(OUT)/eco.odb

$(OUT)/eco.digest: $(OUT)/route.odb FORCE
	$(call digest,$< $(VIEW_DIR)/*.lib $(FLOW_LIB)/common.tcl $(FLOW_LIB)/eco_extract.tcl $(FLOW_LIB)/eco.tcl \
	    $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/eco.tcl $(SDC) $(FUNC_SDC))

$(OUT)/eco.odb: $(OUT)/eco.digest
	$(OPENROAD) -log $(OUT)/logs/eco_extract.log $(FLOW_LIB)/eco_extract.tcl
	$(OPENROAD) -log $(OUT)/logs/eco.log $(FLOW_LIB)/eco.tcl

# Closing rounds of the ECO stage on its routed and extracted database: each
# round repairs loads and transitions near their limits, nets whose
# extraction is open and setup under the fill's margin, routes the changed
# nets and extracts again, until a round finds nothing or the last round
# ends (settings in the block's eco_close.tcl). The loop ends when a round
# writes eco_close.odb, and the round limit in the script ends it.
eco-close: $(OUT)/eco_close.odb

$(OUT)/eco_close.digest: $(OUT)/eco.odb FORCE
	$(call digest,$< $(OUT)/eco.spef $(VIEW_DIR)/*.lib $(FLOW_LIB)/common.tcl $(FLOW_LIB)/eco_close.tcl \
	    $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/eco_close.tcl $(SDC) $(FUNC_SDC))

$(OUT)/eco_close.odb: $(OUT)/eco_close.digest
	rm -f $(OUT)/eco_close.odb $(OUT)/eco_round_* $(OUT)/reports/eco_close_*
	input=eco; round=1; \
	while [ ! -e $(OUT)/eco_close.odb ]; do \
	    ECO_INPUT=$$input ECO_ROUND=$$round $(OPENROAD) -log $(OUT)/logs/eco_close_$$round.log \
	        $(FLOW_LIB)/eco_close.tcl || exit 1; \
	    test -e $(OUT)/eco_close.odb -o -e $(OUT)/eco_round_$$round.odb || \
	        { echo "round $$round wrote no database"; exit 1; }; \
	    input=eco_round_$$round; round=$$((round + 1)); \
	done
	cat $(OUT)/reports/eco_close_*.rpt

# Fill and the final database
final: $(OUT)/final.odb

$(OUT)/final.digest: $(OUT)/eco_close.odb FORCE
	$(call digest,$< $(FLOW_LIB)/common.tcl $(FLOW_LIB)/finish.tcl $(BLOCK_DIR)/setup.tcl)

$(OUT)/final.odb: $(OUT)/final.digest
	$(OPENROAD) -log $(OUT)/logs/final.log $(FLOW_LIB)/finish.tcl

# Final timing in each sign-off mode on the flow's extraction, to set beside sign-off's
final-modes: $(OUT)/final.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    MODE_SDC=$$sdc $(OPENROAD) -log $(OUT)/logs/final_$$(basename $$sdc .sdc).log $(FLOW_LIB)/mode_report.tcl || exit 1; \
	done

# Timing with the fill extracted as ground, which bounds the fill's effect
# from above, since sign-off's extraction leaves the fill out. It reads the
# databases of FLOW as they are and rebuilds nothing.
.PHONY: fill-bound fill-bound-fails
fill-bound:
	test -e $(FLOW)/fill.odb
	OUT=$(FLOW) $(OPENROAD) -log $(FLOW)/logs/fill_bound.log $(FLOW_LIB)/fill_bound.tcl
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    OUT=$(FLOW) MODE_SPEF=fill_bound MODE_SDC=$$sdc $(OPENROAD) -log $(FLOW)/logs/fill_bound_$$(basename $$sdc .sdc).log \
	        $(FLOW_LIB)/mode_report.tcl || exit 1; \
	done
	cat $(FLOW)/reports/final_fill_bound_func.summary $(FLOW)/reports/final_fill_bound_shift.summary

# A copy of the filled database without its fill shapes must stop the bound
# before it extracts. The copy is kept in its own folder and never in FLOW.
FILL_BOUND_CASE := build/fill_bound_case

fill-bound-fails: | sram-libs
	test -e $(FLOW)/fill.odb
	@mkdir -p $(FILL_BOUND_CASE)
	rm -f $(FILL_BOUND_CASE)/fill.odb $(FILL_BOUND_CASE)/fill_bound.spef
	FLOW=$(FLOW) OUT=$(FILL_BOUND_CASE) $(OPENROAD) -log $(FILL_BOUND_CASE)/fill_removed.log tests/cases/fill_removed.tcl
	if OUT=$(FILL_BOUND_CASE) $(OPENROAD) $(FLOW_LIB)/fill_bound.tcl > $(FILL_BOUND_CASE)/fill_bound.log 2>&1; then \
	    echo "fill_bound.tcl passed a database without fill shapes"; exit 1; fi
	grep 'no fill shapes in $(FILL_BOUND_CASE)/fill.odb' $(FILL_BOUND_CASE)/fill_bound.log
	test ! -e $(FILL_BOUND_CASE)/fill_bound.spef
	@echo "fill_bound.tcl refused the database without fill shapes"

# Metal fill on Metal1 to Metal5, which the block's abstract obstructs, so the
# chip's fill can't enter. The chip fills TopMetal1 and TopMetal2 itself, so the
# run-time copy of the platform's fill rules holds the block's layers only.
FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5

.PHONY: fill fill-fails
fill: $(OUT)/fill.odb

$(OUT)/fill.json: $(PLATFORM_DIR)/fill.json $(FLOW_LIB)/fill_rules.py
	@mkdir -p $(@D)
	python3 $(FLOW_LIB)/fill_rules.py $< $@ $(FILL_LAYERS)

$(OUT)/fill.digest: $(OUT)/final.odb $(OUT)/fill.json FORCE
	$(call digest,$< $(OUT)/fill.json $(FLOW_LIB)/common.tcl $(FLOW_LIB)/fill.tcl $(BLOCK_DIR)/setup.tcl)

$(OUT)/fill.odb: $(OUT)/fill.digest
	FILL_RULES=$(OUT)/fill.json $(OPENROAD) -log $(OUT)/logs/fill.log $(FLOW_LIB)/fill.tcl

# Rules that fill Metal1 alone must stop the stage before it saves anything.
fill-fails: $(OUT)/final.odb
	rm -f $(OUT)/fill_case.odb
	python3 $(FLOW_LIB)/fill_rules.py $(PLATFORM_DIR)/fill.json $(OUT)/fill_case.json Metal1
	if FILL_RULES=$(OUT)/fill_case.json FILL_STAGE=fill_case $(OPENROAD) $(FLOW_LIB)/fill.tcl \
	    > $(OUT)/logs/fill_case.log 2>&1; then echo "the fill stage passed rules without Metal2 to Metal5"; exit 1; fi
	grep -q 'FILL FAIL: no fill on {Metal2 Metal3 Metal4 Metal5}' $(OUT)/logs/fill_case.log
	test ! -e $(OUT)/fill_case.odb
	@echo "the fill stage refused rules without Metal2 to Metal5"

# GDS, streamed by KLayout from the filled DEF. The technology file names the
# LEFs relative to the DEF's folder, so both stay in $(OUT).
gds: $(OUT)/final.gds

$(OUT)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --reference-dir $(OUT) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM's GDS holds a few empty placeholder cells, which the merge
# would otherwise count as missing.
$(OUT)/final.gds: $(OUT)/fill.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/fill.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || { tail $(OUT)/logs/gds.log; exit 1; }
	! grep -q '^\[ERROR\]\|WARNING.*[Vv]ia' $(OUT)/logs/gds.log

# Stage reports and pictures
stage-report-%: $(OUT)/%.odb
	STAGE=$* $(OPENROAD) -log $(OUT)/logs/$*_report.log $(FLOW_LIB)/report.tcl

stage-picture-%: $(OUT)/%.odb
	STAGE=$* PICTURE=$(OUT)/reports/$*.png openroad -no_init -gui $(FLOW_LIB)/picture.tcl \
	    > $(OUT)/logs/$*_picture.log 2>&1

# The sign-off command on the final database. SIGNOFF_ARGS=--record writes
# runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS ?=

# Magic, which sign-off's LVS runs, crashes at start when HOME is unset.
signoff-full: $(OUT)/final.gds final-modes
	@test -n "$$HOME" || { echo "signoff-full: HOME is unset, and Magic crashes without it (an empty folder serves)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Checks on the placed block
check-flow: $(OUT)/place.odb
	for sdc in $(SDC) $(FUNC_SDC) $(SHIFT_SDC); do \
	    CHECK_SDC=$$sdc $(OPENROAD) -log $(OUT)/logs/check_$$(basename $$sdc .sdc).log $(FLOW_LIB)/check.tcl || exit 1; \
	done

check-floorplan: $(OUT)/place.odb
	$(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-final: $(OUT)/final.odb
	CHECK_DB=$(OUT)/final.odb $(OPENROAD) -log $(OUT)/logs/check_floorplan_final.log scripts/check_floorplan.tcl

# The damaged copy of the placed block must fail the floorplan check.
check-floorplan-fails: $(OUT)/place.odb
	$(OPENROAD) -log $(OUT)/logs/floorplan_case.log tests/cases/floorplan_damage.tcl
	if CHECK_DB=$(OUT)/floorplan_case.odb $(OPENROAD) -log $(OUT)/logs/check_floorplan_case.log \
	    scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q 'FLOORPLAN FAIL: die is .* not the frozen' $(OUT)/logs/check_floorplan_case.log
	grep -q 'FLOORPLAN FAIL: bank 2 is R0' $(OUT)/logs/check_floorplan_case.log
	grep -q 'FLOORPLAN FAIL: pin tap_elem0_i\[0\] is not on the west half' $(OUT)/logs/check_floorplan_case.log
	grep -q 'FLOORPLAN FAIL: scan chain 3 ' $(OUT)/logs/check_floorplan_case.log
	@echo "check_floorplan refused the damaged floorplan"

signoff-early: $(OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.odb

ci-flow: place check-flow check-floorplan check-floorplan-fails signoff-early

include verify.mk
include picture.mk
include views.mk
include ir.mk
include account.mk
include spares.mk
include density.mk
include eco.mk
include mutants.mk
include wires.mk
include signoff.mk
include order_bench.mk
include ring_race.mk

ci: model-test lane-unit four-state four-state-fails bench-random bench-random-fails order-bench order-bench-fails \
    order-bench-ring-fails ring-reset-race ring-reset-race-fails signoff-function eco-ci ci-flow

clean-flow:
	rm -rf build/flow

FORCE:
