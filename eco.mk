# Metal-only ECOs on a routed base, included by the Makefile
# Each folder under eco/ with a patch.tcl is one ECO. BASE is the flow folder
# whose filled database the ECO starts from.
ECO ?= drill
BASE ?= $(OUT)
ECO_DIR = build/eco/$(ECO)
ECO_NAMES = $(patsubst eco/%/patch.tcl,%,$(wildcard eco/*/patch.tcl))
ECO_RTL_PATCH = $(wildcard eco/$(ECO)/rtl.patch)

.PHONY: eco-build eco-signoff ecos eco-signoffs eco-fails

eco-build: $(ECO_DIR)/final.gds

# The base comes through the flow's own targets when BASE is the flow's folder.
$(ECO_DIR)/eco.digest: $(BASE)/fill.odb $(BASE)/fill.json $(BASE)/final.gds FORCE
	$(call digest,$(BASE)/fill.odb $(BASE)/fill.json eco/$(ECO)/patch.tcl $(VIEW_DIR)/*.lib \
	    $(FLOW_LIB)/common.tcl $(FLOW_LIB)/metal_eco.tcl $(BLOCK_DIR)/setup.tcl $(SDC) $(FUNC_SDC) \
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

# An ECO with an RTL change: a patched copy of rtl/ and tb/, its design file
# with the copy's paths, and its netlist, synthesized as the flow does
ECO_SOURCE = $(ECO_DIR)/src

$(ECO_DIR)/synth.v: $(ECO_DIR)/eco.digest | sram-libs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE) $(@D)/logs
	cp -r rtl tb $(ECO_SOURCE)
	patch -s -p1 -d $(ECO_SOURCE) < eco/$(ECO)/rtl.patch
	sed 's#"\(rtl\|tb\)/#"$(ECO_SOURCE)/\1/#' $(DESIGN_JSON) > $(@D)/design.json
	OUT=$(@D) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(@D)/design.json"))["files"]))')" \
	    RTL_INCLUDES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(@D)/design.json"))["inc"] or []))')" \
	    yosys -q -l $(@D)/logs/synth.log -c $(FLOW_LIB)/synth.tcl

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

# A patch that adds a cell, and one that cuts a pin off a signal net, must
# each stop the engine before it saves anything.
ECO_CASES = build/eco/cases

eco-fails: $(BASE)/fill.odb $(BASE)/fill.json
	@mkdir -p $(ECO_CASES)/adds_cell $(ECO_CASES)/cuts_signal
	rm -f $(ECO_CASES)/adds_cell/*.odb $(ECO_CASES)/cuts_signal/*.odb
	if OUT=$(ECO_CASES)/adds_cell ECO_BASE=$(BASE) ECO_PATCH=tests/cases/eco_adds_cell.tcl FILL_RULES=$(BASE)/fill.json \
	    $(OPENROAD) $(FLOW_LIB)/metal_eco.tcl > $(ECO_CASES)/adds_cell/eco.log 2>&1; then \
	    echo "the ECO engine passed a patch that adds a cell"; exit 1; fi
	grep 'ECO FAIL: masters and places differ from the base after patch: .* sg13g2_buf_1 at .* added' \
	    $(ECO_CASES)/adds_cell/eco.log
	test ! -e $(ECO_CASES)/adds_cell/fill.odb
	test ! -e $(ECO_CASES)/adds_cell/final.odb
	if OUT=$(ECO_CASES)/cuts_signal ECO_BASE=$(BASE) ECO_PATCH=tests/cases/eco_cuts_signal.tcl FILL_RULES=$(BASE)/fill.json \
	    $(OPENROAD) $(FLOW_LIB)/metal_eco.tcl > $(ECO_CASES)/cuts_signal/eco.log 2>&1; then \
	    echo "the ECO engine passed a cut of a signal pin"; exit 1; fi
	grep 'ECO FAIL: eco_cut: .* is not on a spare tie net' $(ECO_CASES)/cuts_signal/eco.log
	test ! -e $(ECO_CASES)/cuts_signal/fill.odb
	@echo "the ECO engine refused both patches"

# The project's own checks on an ECO's database, for its record: scan shift,
# the floorplan check, power at idle and with eight elements masked, and the
# clock leaf of each register listed in eco/NAME/leaf_registers, on the base
# and on the ECO.
ECO_LEAF_REGISTERS = $(wildcard eco/$(ECO)/leaf_registers)

.PHONY: eco-record eco-records

eco-record: $(ECO_DIR)/final.gds
	@failed=""; \
	python3 scripts/scan_shift.py --flow $(ECO_DIR) --out $(ECO_DIR)/gate > $(ECO_DIR)/logs/scan_shift.log 2>&1 \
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
	    done < $(ECO_LEAF_REGISTERS); \
	fi; \
	if [ -n "$$failed" ]; then echo "make eco-record $(ECO): FAIL in$$failed"; exit 1; fi; \
	echo "make eco-record $(ECO): every check passed"

eco-records:
	@failed=""; \
	for name in $(ECO_NAMES); do \
	    $(MAKE) --no-print-directory eco-record ECO=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-records: FAIL in$$failed"; exit 1; fi
