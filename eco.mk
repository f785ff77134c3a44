# Metal-only ECOs on a routed base, included by the Makefile
# Each folder under eco/ with a patch.tcl is one ECO. BASE is the flow folder
# whose filled database the ECO starts from.
ECO ?= drill
BASE ?= $(OUT)
ECO_DIR = build/eco/$(ECO)
ECO_NAMES = $(patsubst eco/%/patch.tcl,%,$(wildcard eco/*/patch.tcl))
ECO_RTL_PATCH = $(wildcard eco/$(ECO)/rtl.patch)
KLAYOUT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-build eco-signoff ecos eco-signoffs eco-fails

eco-build: $(ECO_DIR)/final.gds

# The base comes through the flow's own targets when BASE is the flow's folder.
$(ECO_DIR)/eco.digest: $(BASE)/fill.odb $(BASE)/fill.json $(BASE)/final.gds FORCE
	$(call digest,$(BASE)/fill.odb $(BASE)/fill.json eco/$(ECO)/patch.tcl $(VIEW_DIR)/*.lib \
	    $(FLOW_LIB)/common.tcl $(FLOW_LIB)/metal_eco.tcl $(FLOW_LIB)/metal_eco_checks.tcl $(FLOW_LIB)/metal_eco_sdc.tcl \
	    $(BLOCK_DIR)/setup.tcl $(SDC) $(FUNC_SDC) /opt/signoff/sdc.tcl \
	    $(if $(ECO_RTL_PATCH),$(ECO_RTL_PATCH) $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(FLOW_LIB)/synth.tcl \
	        $(FLOW_LIB)/abc.script $(FLOW_LIB)/adder_map.v))

$(ECO_DIR)/fill.odb: $(ECO_DIR)/eco.digest $(if $(ECO_RTL_PATCH),$(ECO_DIR)/synth.v)
	@mkdir -p $(@D)/logs
	rm -f $(@D)/final.odb $(@D)/final.spef
	OUT=$(@D) ECO_BASE=$(BASE) ECO_PATCH=eco/$(ECO)/patch.tcl FILL_RULES=$(BASE)/fill.json \
	    $(OPENROAD) -log $(@D)/logs/eco.log $(FLOW_LIB)/metal_eco.tcl

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(PLATFORM_DIR)/lef/$(SRAM).lef \
	    --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map

# Streamed as the flow streams its own GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/fill.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/fill.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail $(@D)/logs/gds.log; exit 1; }
	! grep -q '^\[ERROR\]\|WARNING.*[Vv]ia' $(@D)/logs/gds.log

# An ECO that changes the function: a copy of rtl/, tb/, model/, tests/cases/,
# the design file and the interface specification with eco/NAME/rtl.patch and
# bench.patch applied, the copy's design file with the copy's paths, and its
# netlist, synthesized as the flow does. The copy needs no synthesis (make
# eco-source).
ECO_SOURCE = $(ECO_DIR)/src
ECO_BENCH_PATCH = $(wildcard eco/$(ECO)/bench.patch)

.PHONY: eco-source
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/src.digest: FORCE
	$(call digest,$(DESIGN_JSON) $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*') \
	    doc/interface.rst $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) eco.mk)

# Sign-off runs a bench from the project root, so the copy's bench must name
# the copy's vectors, and every path of its design file must lie in the copy.
$(ECO_DIR)/design.json: $(ECO_DIR)/src.digest
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests $(ECO_SOURCE)/doc
	cp -r rtl tb model $(ECO_SOURCE)
	cp -r tests/cases $(ECO_SOURCE)/tests
	cp doc/interface.rst $(ECO_SOURCE)/doc
	cp $(DESIGN_JSON) $(ECO_SOURCE)/design.json
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i 's#"tests/cases/"#"$(ECO_SOURCE)/tests/cases/"#' $(ECO_SOURCE)/tb/*.sv
	! grep -n '"tests/cases/' $(ECO_SOURCE)/tb/*.sv
	sed 's#"\(rtl\|tb\|model\|doc\|tests/cases\)\(/[^"]*\)\?"\([^:]\|$$\)#"$(ECO_SOURCE)/\1\2"\3#' $(ECO_SOURCE)/design.json > $@.new
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    paths = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["spec"], design["model"]]; \
	    outside = [path for path in paths if not path.startswith("$(ECO_SOURCE)/") or not os.path.exists(path)]; \
	    sys.exit("design file paths outside the copy: " + " ".join(outside) if outside else 0)' $@.new
	mv $@.new $@

$(ECO_DIR)/synth.digest: $(ECO_DIR)/design.json FORCE
	$(call digest,$(ECO_DIR)/src.digest $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/abc.script $(FLOW_LIB)/adder_map.v \
	    $(BLOCK_DIR)/setup.tcl)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.digest | sram-libs
	mkdir -p $(@D)/logs
	OUT=$(@D) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(@D)/design.json"))["files"]))')" \
	    RTL_INCLUDES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(@D)/design.json"))["inc"] or []))')" \
	    yosys -q -l $(@D)/logs/synth.log -c $(FLOW_LIB)/synth.tcl

# The drill's patch, chain lengths and leaf register, picked again on BASE
# whenever its gate names or placement change
.PHONY: drill-patch
drill-patch: $(BASE)/fill.odb | sram-libs
	@mkdir -p build/eco/drill_patch
	OUT=build/eco/drill_patch DRILL_BASE=$(BASE) $(OPENROAD) -log build/eco/drill_patch/drill_patch.log scripts/drill_patch.tcl

# Sign-off of one ECO, with the base's folder as its start
eco-signoff: $(ECO_DIR)/final.gds
	@test -n "$$HOME" || { echo "eco-signoff: HOME is unset, and Magic crashes without it (an empty folder serves)"; exit 1; }
	signoff run eco/$(ECO)/signoff.toml -D base=$(BASE) -j $(SIGNOFF_CORES) --out build/signoff/$(DESIGN)-$(ECO) $(SIGNOFF_ARGS)

ecos:
	for name in $(ECO_NAMES); do $(MAKE) --no-print-directory eco-build ECO=$$name || exit 1; done

eco-signoffs:
	@failed=""; \
	for name in $(ECO_NAMES); do \
	    $(MAKE) --no-print-directory eco-signoff ECO=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-signoffs: FAIL in$$failed"; exit 1; fi; \
	echo "make eco-signoffs: every ECO passed"

# Every patch command and every stop of the engine has a failing case, which
# must stop the engine with its own ECO FAIL line before a database is saved.
# A case runs the patch tests/cases/eco_NAME.tcl unless it names another
# input. The three that reach the router come first, because they take
# minutes where the others take seconds, and make -j2 runs two side by side.
ECO_CASES = build/eco/cases
ECO_CASE_THREADS = $(or $(ECO_THREADS),$(THREADS))
ECO_CASE_PATCH = tests/cases/eco_$*.tcl
ECO_CASE_RULES = $(BASE)/fill.json
ECO_FAIL_CASES = route_one_pass long_net fill_no_metal5 adds_cell cuts_signal uses_logic moves_onto_tie ties_ninth_load \
    diode_twice rename_taken net_open connects_tied_pin connects_tie_net drives_taken_name drives_input sdc_held \
    sdc_query_empty
ECO_FAIL_TARGETS = $(addprefix eco-fail-,$(ECO_FAIL_CASES))

.PHONY: $(ECO_FAIL_TARGETS) eco-fail-wire_removed eco-fail-blocks_pin

eco-fails: $(ECO_FAIL_TARGETS) eco-fail-wire_removed
	@echo "the ECO engine stopped on all $(words $^) cases"

$(ECO_FAIL_TARGETS) eco-fail-blocks_pin: eco-fail-%: $(BASE)/fill.odb $(BASE)/fill.json
	@mkdir -p $(ECO_CASES)/$*
	rm -f $(ECO_CASES)/$*/*.odb $(ECO_CASES)/$*/*.odb.part
	if OUT=$(ECO_CASES)/$* ECO_BASE=$(BASE) ECO_PATCH=$(ECO_CASE_PATCH) FILL_RULES=$(ECO_CASE_RULES) \
	    ECO_THREADS=$(ECO_CASE_THREADS) $(ECO_CASE_SETTING) $(OPENROAD) $(FLOW_LIB)/metal_eco.tcl > $(ECO_CASES)/$*/eco.log 2>&1; then \
	    echo "the ECO engine passed the case $*"; exit 1; fi
	grep 'ECO FAIL: $(ECO_CASE_STOP)' $(ECO_CASES)/$*/eco.log
	test ! -e $(ECO_CASES)/$*/final.odb
	test ! -e $(ECO_CASES)/$*/fill.odb

# Misuse of each command
eco-fail-adds_cell: ECO_CASE_STOP = masters and places differ from the base after patch: .* sg13g2_buf_1 at .* added
eco-fail-cuts_signal: ECO_CASE_STOP = eco_cut: .* is not on a spare tie net
eco-fail-uses_logic: ECO_CASE_STOP = eco_use: _[0-9]*_ is not a spare cell
eco-fail-moves_onto_tie: ECO_CASE_STOP = eco_move: spare_c23_xnor2_0/A is on spare_c23_tielo_[0-9]*_net, not open
eco-fail-ties_ninth_load: ECO_CASE_STOP = eco_tie: spare_c00_tielo_[0-9]*_net already has 8 loads
eco-fail-diode_twice: ECO_CASE_STOP = eco_diode: spare_c00_diode_0/A is on .*, not open
eco-fail-rename_taken: ECO_CASE_STOP = eco_rename: u_lane_0.residual_q_4.*_DFF_P_ is taken
eco-fail-net_open: ECO_CASE_STOP = eco_net: spare_c00_inv_1/Y is open
eco-fail-connects_tied_pin: ECO_CASE_STOP = eco_connect: spare_c00_inv_0/A is on spare_c00_tielo_[0-9]*_net, not open
eco-fail-connects_tie_net: ECO_CASE_STOP = eco_connect: spare_c00_tielo_[0-9]*_net is a spare tie net
eco-fail-drives_taken_name: ECO_CASE_STOP = eco_drive: u_lane_0.residual_q_4.* is taken
eco-fail-drives_input: ECO_CASE_STOP = eco_drive: spare_c00_inv_0/A is not an output

# Stale SDC queries
# A patch that reads the SDC before a rename holds the status crossing's
# cells without the new register. A register retired under a spare's name
# leaves its pattern of the base with no match.
eco-fail-sdc_held: ECO_CASE_STOP = SDC query get_cells {request\* status_hold\* status_toggle\*}: pattern status_hold\* matches status_hold\[10\]$$_DFF_PN0_, a cell renamed in the patch
eco-fail-sdc_query_empty: ECO_CASE_STOP = SDC query get_cells {config_image\* image_toggle\* status_ack\*}: pattern status_ack\* matched 1 on the base

# Stops after routing and fill
# The drill routed with a single pass of the detailed router keeps the
# violations of that pass. A Metal2 blockage over a connected pin leaves
# shorts that the router can't clear at all, so it runs all its iterations
# (about 43 minutes): that case stays as eco-fail-blocks_pin, outside
# eco-fails. The new net of long_net reaches
# clusters up to 1.5 mm away without a diode. The drill with fill rules for
# Metal1 to Metal4 leaves the base's Metal5 fill out.
eco-fail-route_one_pass: ECO_CASE_STOP = [0-9]* router violations, listed in
eco-fail-route_one_pass: ECO_CASE_PATCH = eco/drill/patch.tcl
eco-fail-route_one_pass: ECO_CASE_SETTING = ECO_ROUTE_ITERATIONS=1
eco-fail-blocks_pin: ECO_CASE_STOP = [0-9]* router violations, listed in
eco-fail-long_net: ECO_CASE_STOP = antenna violations on nets: eco_case_long
eco-fail-fill_no_metal5: ECO_CASE_STOP = no fill on Metal5 from $(ECO_CASES)/fill_no_metal5.json, where the base had
eco-fail-fill_no_metal5: ECO_CASE_PATCH = eco/drill/patch.tcl
eco-fail-fill_no_metal5: ECO_CASE_RULES = $(ECO_CASES)/fill_no_metal5.json
eco-fail-fill_no_metal5: $(ECO_CASES)/fill_no_metal5.json

$(ECO_CASES)/fill_no_metal5.json: $(PLATFORM_DIR)/fill.json $(FLOW_LIB)/fill_rules.py
	@mkdir -p $(@D)
	python3 $(FLOW_LIB)/fill_rules.py $< $@ Metal1 Metal2 Metal3 Metal4

# No patch that we know of leaves a touched net without a wire. One that
# marks the net special crashes the router (DRT-0053) before the check. So
# the engine's wire check is put to the drill's routed block with one
# touched wire removed in memory.
ECO_CASE_DB ?= build/eco/drill/final.odb

eco-fail-wire_removed:
	test -e $(ECO_CASE_DB)
	@mkdir -p $(ECO_CASES)/wire_removed
	if ECO_DB=$(ECO_CASE_DB) $(OPENROAD) tests/cases/eco_wire_removed.tcl > $(ECO_CASES)/wire_removed/eco.log 2>&1; then \
	    echo "the wire check passed a net without a wire"; exit 1; fi
	grep '^ECO CASE: the check passed 6 routed nets' $(ECO_CASES)/wire_removed/eco.log
	grep '^ECO CASE: removed the wire of ' $(ECO_CASES)/wire_removed/eco.log
	grep 'ECO FAIL: nets without wires after routing: ' $(ECO_CASES)/wire_removed/eco.log
	test "$$(sed -n 's/.*ECO FAIL: nets without wires after routing: //p' $(ECO_CASES)/wire_removed/eco.log)" = \
	    "$$(sed -n 's/^ECO CASE: removed the wire of //p' $(ECO_CASES)/wire_removed/eco.log)"

# The project's own checks on an ECO's database, for its record: scan shift,
# the floorplan check, power at idle and with eight elements masked, and the
# clock leaf of each register listed in eco/NAME/leaf_registers, on the base
# and on the ECO.
ECO_LEAF_REGISTERS = $(wildcard eco/$(ECO)/leaf_registers)

.PHONY: eco-record eco-records

# The engine's timing against sign-off's, group by group at the slow corner.
# The path delay group is apart: the engine times the flow's bound on
# scan_en, which sign-off's modes hold by case analysis.
eco-record: $(ECO_DIR)/final.gds
	@failed=""; \
	python3 scripts/scan_shift.py --flow $(ECO_DIR) --out $(ECO_DIR)/gate --chains eco/$(ECO)/chains \
	    > $(ECO_DIR)/logs/scan_shift.log 2>&1 \
	    || failed="$$failed scan-shift"; \
	tail -n 1 $(ECO_DIR)/logs/scan_shift.log; \
	CHECK_DB=$(ECO_DIR)/final.odb $(OPENROAD) -log $(ECO_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	    > /dev/null 2>&1 || failed="$$failed check-floorplan"; \
	tail -n 1 $(ECO_DIR)/logs/check_floorplan.log; \
	python3 scripts/power_ratio.py --flow $(ECO_DIR) --out $(ECO_DIR)/gate > $(ECO_DIR)/logs/power_ratio.log 2>&1 \
	    || failed="$$failed power-ratio"; \
	grep '/ workload\|^POWER' $(ECO_DIR)/logs/power_ratio.log; \
	if [ -n "$(ECO_LEAF_REGISTERS)" ]; then \
	    while read -r register; do \
	        [ -n "$$register" ] || continue; \
	        for side in base eco; do \
	            if [ $$side = base ]; then db=$(BASE)/final.odb; spef=$(BASE)/final.spef; else db=$(ECO_DIR)/final.odb; spef=$(ECO_DIR)/final.spef; fi; \
	            LEAF_REGISTER="$$register" LEAF_DB=$$db LEAF_SPEF=$$spef LEAF_OUT=$(ECO_DIR)/leaf_$$side \
	                $(OPENROAD) scripts/leaf_report.tcl > $(ECO_DIR)/logs/leaf_$$side.log 2>&1 || failed="$$failed leaf-$$side"; \
	            echo "$$side:"; sed -n '/^register /,$$p' $(ECO_DIR)/logs/leaf_$$side.log; \
	        done; \
	    done < $(or $(ECO_LEAF_REGISTERS),/dev/null); \
	fi; \
	python3 scripts/eco_timing_compare.py --engine $(ECO_DIR)/reports/final.rpt \
	    --signoff build/signoff/$(DESIGN)-$(ECO)/timing --apart "setup:path delay" \
	    > $(ECO_DIR)/logs/timing_compare.log 2>&1 || failed="$$failed timing-compare"; \
	cat $(ECO_DIR)/logs/timing_compare.log; \
	$(MAKE) --no-print-directory fill-bound FLOW=$(ECO_DIR) > $(ECO_DIR)/logs/fill_bound.log 2>&1 \
	    || failed="$$failed fill-bound"; \
	for mode in func shift; do \
	    summary=$(ECO_DIR)/reports/final_fill_bound_$$mode.summary; \
	    awk -v mode=$$mode '/_wns_/ { print "fill bound " mode ": " $$0; if ($$2 < 0) bad = 1; seen++ } \
	        END { exit bad || seen != 4 }' $$summary || failed="$$failed fill-bound-$$mode"; \
	done; \
	$(MAKE) --no-print-directory density-windows GDS=$(ECO_DIR)/final.gds DENSITY_DIR=$(ECO_DIR)/density \
	    > $(ECO_DIR)/logs/density_windows.log 2>&1 || failed="$$failed density-windows"; \
	tail -n 1 $(ECO_DIR)/logs/density_windows.log; \
	$(MAKE) --no-print-directory ir-feeds FLOW=$(ECO_DIR) IR_OUT=$(ECO_DIR)/ir IR_VCD=$(ECO_DIR)/gate/power/workload.vcd \
	    IR_SIGNOFF_REPORT=build/signoff/$(DESIGN)-$(ECO)/report.json > $(ECO_DIR)/logs/ir_feeds.log 2>&1 \
	    || failed="$$failed ir-feeds"; \
	grep '^IR ' $(ECO_DIR)/logs/ir_feeds.log | tail -n 3; \
	$(PYTHON_EXE) scripts/gds_xor.py --base $(BASE)/final.gds --changed $(ECO_DIR)/final.gds --top $(DESIGN) \
	    --names $(KLAYOUT_LAYERS) --threads $(THREADS) --out $(ECO_DIR)/masks.txt > $(ECO_DIR)/logs/masks.log 2>&1 \
	    || failed="$$failed masks"; \
	tail -n 1 $(ECO_DIR)/logs/masks.log; \
	python3 scripts/eco_masks.py $(ECO_DIR)/masks.txt >> $(ECO_DIR)/logs/masks.log 2>&1 || failed="$$failed masks"; \
	tail -n 1 $(ECO_DIR)/logs/masks.log; \
	awk '$$1 == "Activ.drawing" { $$3 = 3 } { print }' $(ECO_DIR)/masks.txt > $(ECO_DIR)/masks_activ.txt; \
	if python3 scripts/eco_masks.py $(ECO_DIR)/masks_activ.txt > $(ECO_DIR)/logs/masks_activ.log 2>&1; then \
	    echo "eco_masks.py passed a changed Activ mask"; failed="$$failed masks-fails"; \
	else tail -n 1 $(ECO_DIR)/logs/masks_activ.log; fi; \
	if [ -n "$$failed" ]; then echo "make eco-record $(ECO): FAIL in$$failed"; exit 1; fi; \
	echo "make eco-record $(ECO): every check passed"

eco-records:
	@failed=""; \
	for name in $(ECO_NAMES); do \
	    $(MAKE) --no-print-directory eco-record ECO=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-records: FAIL in$$failed"; exit 1; fi

# The ECO's own testbench, built from the copy. eco-bench runs every run of
# the copy's design file on the copy's RTL, as make bench runs them.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_RUNS = python3 -c 'import json; print(" ".join(p[1:].replace(" ", ",") for p in json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))'
ECO_RTL_AND_BENCH = python3 -c 'import json; design = json.load(open("$(ECO_DIR)/design.json")); print(" ".join(design["files"] + design["bench"]["files"]))'
ECO_BENCH_ONLY = python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))'

.PHONY: eco-bench eco-model-test

# Runs the copy's runs with binary $(1) into folder $(2), and writes one
# verdict line per run to $(2)/summary.
define eco_bench_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	@for run in $$($(ECO_RUNS)); do \
	    log=$(2)/$$run.log; \
	    $(1) +$$(echo $$run | sed 's/,/ /g') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "$$run: BENCH PASS"; \
	    else \
	        echo "$$run: BENCH FAIL, exit $$status: $$(grep -m 1 '^error\|%Error' $$log)"; \
	    fi | tee -a $(2)/summary; \
	done
endef

eco-model-test: $(ECO_DIR)/design.json
	cd $(ECO_SOURCE)/model && python3 -B -m unittest test_hatysa_model

eco-bench: $(ECO_BENCH_DIR)/sim/Vhatysa_eq_tb
	$(call eco_bench_runs,$<,$(ECO_BENCH_DIR)/logs)
	@runs=$$($(ECO_RUNS) | wc -w); passed=$$(grep -c ': BENCH PASS$$' $(ECO_BENCH_DIR)/logs/summary); \
	if [ $$passed -ne $$runs ]; then echo "make eco-bench $(ECO): $$passed of $$runs runs passed"; exit 1; fi; \
	echo "make eco-bench $(ECO): every run passed"

$(ECO_BENCH_DIR)/sim/Vhatysa_eq_tb: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir $(@D) -I$(ECO_SOURCE)/tb -I$(ECO_SOURCE)/rtl \
	    $(shell $(ECO_RTL_AND_BENCH)) $(ECO_SOURCE)/tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	    > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Hand mutants of an ECO's RTL patch. Each patch in eco/NAME/mutants/ goes on
# a copy of the patched copy's rtl/, is built with the patched bench and runs
# every run as eco-bench does. Every mutant must fail at least one run. A patch
# that does not apply or build stops the target, since it caught nothing.
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANT_NAMES = $(patsubst eco/$(ECO)/mutants/%.patch,%,$(wildcard eco/$(ECO)/mutants/*.patch))
ECO_MUTANT_RTL = python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' \
    | sed 's\#$(ECO_SOURCE)/rtl/\#$(ECO_MUTANT_DIR)/$*/rtl/\#g'

.PHONY: eco-mutants
.PRECIOUS: $(ECO_MUTANT_DIR)/%/sim/Vhatysa_eq_tb

eco-mutants: $(patsubst %,$(ECO_MUTANT_DIR)/%/logs/summary,$(ECO_MUTANT_NAMES))
	@test -n "$(ECO_MUTANT_NAMES)" || { echo "make eco-mutants $(ECO): no patches in eco/$(ECO)/mutants"; exit 1; }
	@caught=0; \
	for name in $(ECO_MUTANT_NAMES); do \
	    runs=$$(sed -n 's/^\(.*\): BENCH FAIL.*/\1/p' $(ECO_MUTANT_DIR)/$$name/logs/summary | paste -sd ' '); \
	    if [ -n "$$runs" ]; then echo "$$name: caught by $$runs"; caught=$$((caught + 1)); \
	    else echo "$$name: SURVIVED every run"; fi; \
	done; \
	echo "make eco-mutants $(ECO): $$caught of $(words $(ECO_MUTANT_NAMES)) mutants caught"; \
	[ $$caught -eq $(words $(ECO_MUTANT_NAMES)) ]

$(ECO_MUTANT_DIR)/%/sim/Vhatysa_eq_tb: eco/$(ECO)/mutants/%.patch $(ECO_DIR)/design.json
	rm -rf $(ECO_MUTANT_DIR)/$*
	mkdir -p $(ECO_MUTANT_DIR)/$*
	cp -r $(ECO_SOURCE)/rtl $(ECO_MUTANT_DIR)/$*
	patch -s -p1 -d $(ECO_MUTANT_DIR)/$* < $<
	$(VERILATOR_SIM) --top-module hatysa_eq_tb -Mdir $(@D) -I$(ECO_SOURCE)/tb -I$(ECO_MUTANT_DIR)/$*/rtl \
	    $$($(ECO_MUTANT_RTL)) $(shell $(ECO_BENCH_ONLY)) $(ECO_SOURCE)/tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	    > $(ECO_MUTANT_DIR)/$*/build.log 2>&1 || { tail -n 20 $(ECO_MUTANT_DIR)/$*/build.log; exit 1; }

# The runs are repeated on every call, so that a summary is never stale.
$(ECO_MUTANT_DIR)/%/logs/summary: $(ECO_MUTANT_DIR)/%/sim/Vhatysa_eq_tb FORCE
	$(call eco_bench_runs,$<,$(@D))

# Sign-off's function group (design, bench, coverage and mutants) on an ECO's
# patched copy, which its own sign-off run repeats on the routed ECO
.PHONY: eco-function
eco-function: $(ECO_DIR)/design.json $(ECO_DIR)/synth.v
	@test -n "$$HOME" || { echo "eco-function: HOME is unset"; exit 1; }
	signoff run eco/$(ECO)/signoff.toml --only design,bench,coverage,mutants -j $(or $(SIGNOFF_CORES),4) \
	    --out build/signoff/$(DESIGN)-$(ECO)-function

# For CI: the model tests and the patched bench of every ECO that changes the function
ECO_FUNCTION_NAMES = $(patsubst eco/%/rtl.patch,%,$(wildcard eco/*/rtl.patch))

.PHONY: eco-ci
eco-ci:
ifeq ($(ECO_FUNCTION_NAMES),)
	@echo "make eco-ci: no ECO has an rtl.patch, so there is nothing to run"
else
	for name in $(ECO_FUNCTION_NAMES); do \
	    for goal in eco-model-test eco-bench; do \
	        $(MAKE) --no-print-directory $$goal ECO=$$name || exit 1; \
	    done; \
	done
endif

# Picture of an ECO's routed database (Metal2 to Metal4 over the cells)
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	OUT=$(ECO_DIR) STAGE=final PICTURE=$(ECO_DIR)/reports/final.png openroad -no_init -gui $(FLOW_LIB)/picture.tcl \
	    > $(ECO_DIR)/logs/final_picture.log 2>&1
	convert $(ECO_DIR)/reports/final.png +dither -colors 64 -define png:exclude-chunks=date,time PNG8:$(ECO_DIR)/reports/final_small.png
