# Hand-off views of the routed block for the chip top

FLOW ?= $(OUT)
VIEWS_OUT ?= build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CASES = $(VIEWS_WORK)/cases
VIEWS_ENV = FLOW=$(FLOW) VIEWS_OUT=$(VIEWS_OUT)
VIEWS_VCD = $(VIEWS_OUT)/gate/power
VIEWS_MAP = $(PLATFORM_DIR)/sg13g2.map
VIEWS_SLOW_SRAM = $(VIEW_DIR)/$(SRAM)_slow_1p08V_125C.lib
VIEWS_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEW_DIR)/$(SRAM)_typ_1p20V_25C.lib
VIEWS_LIB = $(FLOW_LIB)/views
V = $(VIEWS_OUT)/$(DESIGN)
VIEWS_ARCS = $(VIEWS_WORK)/arcs
# Sign-off's timing of the same database, whose port paths the flat reference must repeat
VIEWS_TIMING ?= build/signoff/release/timing
VIEWS_CLOCKS = constraints/$(DESIGN).func.sdc
VIEW_SDCS = $(foreach mode,func shift,$(foreach corner,slow fast,$(V).$(mode).$(corner).sdc))

# An OpenROAD script with its log under work/, whose tail is shown on failure
define views_openroad
$(VIEWS_ENV) $(OPENROAD) $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 5 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

VIEW_FILES = $(V).gds $(V).lef $(V)_slow.lib $(V)_fast.lib $(V).v $(V).pg.v $(V).max.spef $(V).min.spef \
    $(VIEW_SDCS) $(V).pin_order.cfg $(V).power.rpt
VIEW_CHECKS = $(VIEWS_WORK)/abstract.check $(VIEWS_WORK)/liberty.check $(VIEWS_WORK)/netlist.check \
    $(VIEWS_WORK)/sdc.check

.PHONY: views views-fails

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@echo "views of $(FLOW) in $(VIEWS_OUT)"

# The final stage writes its SPEF beside the database.
$(OUT)/final.spef: $(OUT)/final.odb

# GDS as streamed for sign-off
$(V).gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# SPEF at both corners
# Sign-off extracts at nominal RC and scales capacitance through the unit:
# 1.12 for the slow corner (max RC) and 0.88 for the fast (min RC).
$(V).max.spef: $(FLOW)/final.spef
	@mkdir -p $(@D)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $@.part
	grep -q '^\*C_UNIT 1.12 PF$$' $@.part
	mv $@.part $@

$(V).min.spef: $(FLOW)/final.spef
	@mkdir -p $(@D)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $@.part
	grep -q '^\*C_UNIT 0.88 PF$$' $@.part
	mv $@.part $@

# Netlists, with and without supply pins
$(V).v $(V).pg.v &: $(FLOW)/final.odb $(VIEWS_LIB)/netlist.tcl $(VIEWS_LIB)/session.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call views_openroad,netlist,$(VIEWS_LIB)/netlist.tcl)

# Standalone SDC of each mode and corner, with port delays as numbers
$(V).%.sdc: constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc constraints/standalone/standalone_sdc.tcl \
        $(FLOW)/final.odb $(V).max.spef $(V).min.spef $(VIEWS_LIB)/session.tcl | sram-libs
	@mkdir -p $(VIEWS_WORK)
	MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) SDC_OUT=$@ \
	    $(call views_openroad,sdc_$*,constraints/standalone/standalone_sdc.tcl)

# Timing models, one corner a session, then each port arc set from the flat block
.PRECIOUS: $(VIEWS_WORK)/$(DESIGN).func.%.model.sdc $(VIEWS_WORK)/$(DESIGN)_%.raw.lib

$(VIEWS_WORK)/$(DESIGN).func.%.model.sdc: $(V).func.%.sdc scripts/views/model_sdc.sh
	@mkdir -p $(@D)
	scripts/views/model_sdc.sh $< $@

$(VIEWS_WORK)/$(DESIGN)_%.raw.lib: $(VIEWS_WORK)/$(DESIGN).func.%.model.sdc $(FLOW)/final.odb $(V).max.spef \
        $(V).min.spef $(VIEWS_LIB)/liberty.tcl $(VIEWS_LIB)/session.tcl | sram-libs
	CORNER=$* MODEL_SDC=$< $(call views_openroad,liberty_$*,$(VIEWS_LIB)/liberty.tcl)

$(V)_%.lib: $(VIEWS_WORK)/$(DESIGN)_%.raw.lib $(VIEWS_WORK)/sdc.check $(V).v $(V).lef $(V).func.%.sdc \
        scripts/views/fit_model.py scripts/views/arcs.py scripts/views/port_slacks.tcl | sram-libs
	python3 scripts/views/fit_model.py --views $(VIEWS_OUT) --corner $* --raw $< --flat $(VIEWS_ARCS)/mode.func.$*.arcs \
	    --work $(VIEWS_WORK)/fit_$* --out $@ > $(VIEWS_WORK)/fit_$*.log || { cat $(VIEWS_WORK)/fit_$*.log; exit 1; }

# Abstract
$(V).lef: $(FLOW)/final.odb $(VIEWS_LIB)/abstract.tcl scripts/views/abstract_lef.py constraints/$(DESIGN).func.sdc
	@mkdir -p $(VIEWS_WORK)
	$(call views_openroad,abstract,$(VIEWS_LIB)/abstract.tcl)

# Pin order, read from the database and held to the committed file
$(V).pin_order.cfg: $(FLOW)/final.odb $(BLOCK_DIR)/pin_order.cfg $(VIEWS_LIB)/pin_order.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call views_openroad,pin_order,$(VIEWS_LIB)/pin_order.tcl)

# Power report from the VCDs of power-ratio's bench runs on this netlist.
# power_ratio.py also judges the ratios, and a missed ratio still leaves
# its VCDs, so only its other failures stop the report.
$(VIEWS_VCD)/workload.vcd $(VIEWS_VCD)/idle.vcd $(VIEWS_VCD)/masked8.vcd &: $(FLOW)/final.odb
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/power_ratio.py --flow $(FLOW) --out $(VIEWS_OUT)/gate > $(VIEWS_WORK)/power_ratio.log \
	    || grep -q '^POWER FAIL: [0-9] of 2 ratios$$' $(VIEWS_WORK)/power_ratio.log \
	    || { tail -n 3 $(VIEWS_WORK)/power_ratio.log; exit 1; }
	test -s $(VIEWS_VCD)/workload.vcd -a -s $(VIEWS_VCD)/idle.vcd -a -s $(VIEWS_VCD)/masked8.vcd

$(V).power.rpt: $(VIEWS_VCD)/workload.vcd $(VIEWS_VCD)/idle.vcd $(VIEWS_VCD)/masked8.vcd $(V).v $(V).func.slow.sdc \
        $(V).max.spef scripts/views/power_report.py scripts/views/power_report.tcl | sram-libs
	python3 scripts/views/power_report.py --flow $(FLOW) --views $(VIEWS_OUT) --vcd-dir $(VIEWS_VCD) --out $@ \
	    > $(VIEWS_WORK)/power_report.log || { tail -n 3 $(VIEWS_WORK)/power_report.log; exit 1; }

# Readback of each view
$(VIEWS_WORK)/abstract.check: $(V).lef $(V).gds scripts/views/check_abstract.py constraints/$(DESIGN).func.sdc
	$(PYTHON_EXE) scripts/views/check_abstract.py $(V).lef $(V).gds --map $(VIEWS_MAP) --sdc $(VIEWS_CLOCKS) > $@.log \
	    || { cat $@.log; exit 1; }
	mv $@.log $@

$(VIEWS_WORK)/liberty.check: $(V)_slow.lib $(V)_fast.lib $(V).v $(V).lef $(V).func.slow.sdc $(V).func.fast.sdc \
        $(VIEWS_WORK)/sdc.check scripts/views/check_liberty.py scripts/views/arcs.py scripts/views/port_slacks.tcl | sram-libs
	python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    --out $(VIEWS_WORK)/liberty --table $(VIEWS_OUT)/$(DESIGN).arcs.txt > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

$(VIEWS_WORK)/netlist.check: $(V).v $(V).pg.v $(V).lef scripts/views/check_netlist.py | sram-libs
	python3 scripts/views/check_netlist.py --netlist $(V).v --pg-netlist $(V).pg.v \
	    $(foreach lib,$(VIEWS_TYP_LIBS),--liberty $(lib)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef --block-lef $(V).lef \
	    --out $(VIEWS_WORK)/netlist > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

# Each standalone SDC in plain OpenSTA without the sign-off procedures, then
# timed flat beside its mode SDC at its corner
$(VIEWS_WORK)/sdc.check: $(VIEW_SDCS) $(V).v $(V).max.spef $(V).min.spef constraints/$(DESIGN).func.sdc \
        constraints/$(DESIGN).shift.sdc scripts/views/check_sdc.tcl scripts/views/check_sdc.py scripts/views/arcs.py \
        scripts/views/port_slacks.tcl | sram-libs
	for sdc in $(VIEW_SDCS); do \
	    name=$$(basename $$sdc .sdc); mode=$$(echo $$name | cut -d. -f2); \
	    CHECK_SRAM_LIB=$(VIEWS_SLOW_SRAM) CHECK_NETLIST=$(V).v CHECK_SDC=$$sdc \
	        CHECK_MODE_SDC=constraints/$(DESIGN).$$mode.sdc \
	        sta -no_init -exit scripts/views/check_sdc.tcl > $(VIEWS_WORK)/$$name.check.log 2>&1 \
	        || { grep FAIL $(VIEWS_WORK)/$$name.check.log; exit 1; }; \
	done
	python3 scripts/views/check_sdc.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    > $(VIEWS_WORK)/sdc_slacks.log || { cat $(VIEWS_WORK)/sdc_slacks.log; exit 1; }
	{ grep -h '^SDC PASS' $(foreach sdc,$(VIEW_SDCS),$(VIEWS_WORK)/$(notdir $(basename $(sdc))).check.log); \
	    cat $(VIEWS_WORK)/sdc_slacks.log; } > $@

# Each readback must refuse a damaged copy of its view.
views-fails: $(VIEW_FILES)
	@mkdir -p $(VIEWS_CASES)
	python3 scripts/views/damage.py lef $(V).lef $(VIEWS_CASES)/damaged.lef
	if $(PYTHON_EXE) scripts/views/check_abstract.py $(VIEWS_CASES)/damaged.lef $(V).gds --map $(VIEWS_MAP) \
	    --sdc $(VIEWS_CLOCKS) > $(VIEWS_CASES)/lef.log; then echo "check_abstract passed a damaged LEF"; exit 1; fi
	grep -q '^ABSTRACT FAIL: pin tap_elem0_i\[0\]: GDS label on Metal2, LEF pin on Metal3$$' $(VIEWS_CASES)/lef.log
	grep -q '^ABSTRACT FAIL: pin snap_valid is in the GDS but not in the LEF$$' $(VIEWS_CASES)/lef.log
	python3 scripts/views/damage.py lef-strap $(V).lef $(VIEWS_CASES)/strap.lef
	if $(PYTHON_EXE) scripts/views/check_abstract.py $(VIEWS_CASES)/strap.lef $(V).gds --map $(VIEWS_MAP) \
	    --sdc $(VIEWS_CLOCKS) > $(VIEWS_CASES)/strap.log; then echo "check_abstract passed a VDD strap in the VSS pin"; exit 1; fi
	grep -q '^ABSTRACT FAIL: the VDD strap at .* in the GDS is not part of the LEF pin VDD$$' $(VIEWS_CASES)/strap.log
	grep -q '^ABSTRACT FAIL: the LEF pin VSS has a strap at .* that is not VSS in the GDS$$' $(VIEWS_CASES)/strap.log
	$(PYTHON_EXE) scripts/views/damage.py gds $(V).gds $(VIEWS_CASES)/damaged.gds
	if $(PYTHON_EXE) scripts/views/check_abstract.py $(V).lef $(VIEWS_CASES)/damaged.gds --map $(VIEWS_MAP) \
	    --sdc $(VIEWS_CLOCKS) > $(VIEWS_CASES)/gds.log; then echo "check_abstract passed a GDS with TopMetal2"; exit 1; fi
	grep -q '^ABSTRACT FAIL: the GDS has TopMetal2 shapes (drawn)$$' $(VIEWS_CASES)/gds.log
	python3 scripts/views/damage.py lef-clock $(V).lef $(VIEWS_CASES)/clock_signal.lef
	if $(PYTHON_EXE) scripts/views/check_abstract.py $(VIEWS_CASES)/clock_signal.lef $(V).gds --map $(VIEWS_MAP) \
	    --sdc $(VIEWS_CLOCKS) > $(VIEWS_CASES)/clock_signal.log; then echo "check_abstract passed clk as USE SIGNAL"; exit 1; fi
	grep -q '^ABSTRACT FAIL: pin clk is USE SIGNAL, expected USE CLOCK$$' $(VIEWS_CASES)/clock_signal.log
	python3 scripts/views/damage.py liberty $(V)_slow.lib $(VIEWS_CASES)/damaged_slow.lib
	if python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    --lib slow=$(VIEWS_CASES)/damaged_slow.lib --out $(VIEWS_CASES)/liberty > $(VIEWS_CASES)/liberty.log; then \
	    echo "check_liberty passed a model with 1 ns more setup"; exit 1; fi
	grep -q '^LIBERTY FAIL: slow input snap_sum_i\[0\] max rise against clk: model slack .* pessimistic by' \
	    $(VIEWS_CASES)/liberty.log
	python3 scripts/views/damage.py liberty-kinder $(V)_slow.lib $(VIEWS_CASES)/kinder_slow.lib
	if python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    --lib slow=$(VIEWS_CASES)/kinder_slow.lib --out $(VIEWS_CASES)/liberty_kinder > $(VIEWS_CASES)/liberty_kinder.log; \
	    then echo "check_liberty passed a model 20 ps kinder on one arc"; exit 1; fi
	grep -q '^LIBERTY FAIL: slow input snap_first max rise against clk: model slack .* kinder by' \
	    $(VIEWS_CASES)/liberty_kinder.log
	if grep 'kinder by' $(VIEWS_CASES)/liberty_kinder.log | grep -qv '^LIBERTY FAIL: slow input snap_first '; then \
	    echo "check_liberty found a kinder arc that the case did not damage"; exit 1; fi
	python3 scripts/views/damage.py liberty-insertion $(V)_slow.lib $(VIEWS_CASES)/insertion_slow.lib
	if python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    --lib slow=$(VIEWS_CASES)/insertion_slow.lib --out $(VIEWS_CASES)/liberty_insertion \
	    > $(VIEWS_CASES)/liberty_insertion.log; then \
	    echo "check_liberty passed a clk insertion below the latest register"; exit 1; fi
	grep -q '^LIBERTY FAIL: slow clk rise insertion: model [0-9.]* to [0-9.]* ns, flat registers' \
	    $(VIEWS_CASES)/liberty_insertion.log
	python3 scripts/views/damage.py signoff-slack $(VIEWS_TIMING)/func/slow_1p08V_125C/sta.tsv \
	    $(VIEWS_CASES)/signoff/func/slow_1p08V_125C/sta.tsv
	if python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_CASES)/signoff \
	    --lib slow=$(V)_slow.lib --out $(VIEWS_CASES)/liberty_signoff > $(VIEWS_CASES)/liberty_signoff.log; then \
	    echo "check_liberty passed a flat reference 5 ps off sign-off"; exit 1; fi
	grep -q '^LIBERTY FAIL: slow flat reference max snap_first to status\[8\]\$$_DFFE_PN0P_/D: [0-9.]* ns, sign-off [0-9.]* ns$$' \
	    $(VIEWS_CASES)/liberty_signoff.log
	sed 's/^\( *nom_voltage *: *\)1.08;/\11.32;/' $(V)_slow.lib > $(VIEWS_CASES)/fast_voltage_slow.lib
	if python3 scripts/views/check_liberty.py --views $(VIEWS_OUT) --arcs $(VIEWS_ARCS) --signoff-timing $(VIEWS_TIMING) \
	    --lib slow=$(VIEWS_CASES)/fast_voltage_slow.lib --out $(VIEWS_CASES)/liberty_voltage \
	    > $(VIEWS_CASES)/liberty_voltage.log; then \
	    echo "check_liberty passed a slow model at the fast corner's voltage"; exit 1; fi
	grep -q '^LIBERTY FAIL: slow model .*: nom_voltage is 1.32, not 1.08' $(VIEWS_CASES)/liberty_voltage.log
	python3 scripts/views/damage.py netlist $(V).v $(VIEWS_CASES)/damaged.v
	if python3 scripts/views/check_netlist.py --netlist $(VIEWS_CASES)/damaged.v --pg-netlist $(V).pg.v \
	    $(foreach lib,$(VIEWS_TYP_LIBS),--liberty $(lib)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef --block-lef $(V).lef \
	    --out $(VIEWS_CASES)/netlist > $(VIEWS_CASES)/netlist.log; then \
	    echo "check_netlist passed a netlist without one buffer"; exit 1; fi
	grep -q '^NETLIST FAIL: sg13g2_buf_1: ' $(VIEWS_CASES)/netlist.log
	python3 scripts/views/damage.py netlist-swap $(V).v $(VIEWS_CASES)/swapped.v
	if python3 scripts/views/check_netlist.py --netlist $(VIEWS_CASES)/swapped.v --pg-netlist $(V).pg.v \
	    $(foreach lib,$(VIEWS_TYP_LIBS),--liberty $(lib)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/$(SRAM).lef --block-lef $(V).lef \
	    --out $(VIEWS_CASES)/netlist_swap > $(VIEWS_CASES)/netlist_swap.log; then \
	    echo "check_netlist passed two buffer inputs swapped"; exit 1; fi
	test $$(grep -c '^NETLIST FAIL: .* (sg13g2_buf_1) pin A: ' $(VIEWS_CASES)/netlist_swap.log) -eq 2
	python3 scripts/views/damage.py sdc $(V).func.slow.sdc $(VIEWS_CASES)/damaged.func.slow.sdc
	if CHECK_SRAM_LIB=$(VIEWS_SLOW_SRAM) CHECK_NETLIST=$(V).v CHECK_SDC=$(VIEWS_CASES)/damaged.func.slow.sdc \
	    CHECK_MODE_SDC=constraints/$(DESIGN).func.sdc \
	    sta -no_init -exit scripts/views/check_sdc.tcl > $(VIEWS_CASES)/sdc.log 2>&1; then \
	    echo "check_sdc passed an SDC naming a missing port"; exit 1; fi
	grep -q "^SDC FAIL: Warning.*port 'snap_valid_n' not found" $(VIEWS_CASES)/sdc.log
	python3 scripts/views/damage.py sdc-delay $(V).func.slow.sdc $(VIEWS_CASES)/zero_budget.func.slow.sdc
	if CHECK_SRAM_LIB=$(VIEWS_SLOW_SRAM) CHECK_NETLIST=$(V).v CHECK_SDC=$(VIEWS_CASES)/zero_budget.func.slow.sdc \
	    CHECK_MODE_SDC=constraints/$(DESIGN).func.sdc \
	    sta -no_init -exit scripts/views/check_sdc.tcl > $(VIEWS_CASES)/sdc_budget.log 2>&1; then \
	    echo "check_sdc passed a snapshot input delay of 0"; exit 1; fi
	grep -q '^SDC FAIL: input delay -max of snap_valid against clk is 0.000, expected [0-9.]* (2.9 with arrival ' \
	    $(VIEWS_CASES)/sdc_budget.log
	python3 scripts/views/damage.py sdc-arrival $(V).func.slow.sdc $(V).func.fast.sdc $(VIEWS_CASES)/fast_arrival.func.slow.sdc
	if python3 scripts/views/check_sdc.py --views $(VIEWS_OUT) --arcs $(VIEWS_CASES)/sdc_arcs --signoff-timing $(VIEWS_TIMING) \
	    --sdc func.slow=$(VIEWS_CASES)/fast_arrival.func.slow.sdc > $(VIEWS_CASES)/sdc_arrival.log; then \
	    echo "check_sdc passed the fast corner's clock arrival in the slow SDC"; exit 1; fi
	grep -q '^SDC FAIL: .*fast_arrival.func.slow.sdc: input snap_valid min rise against clk: slack' $(VIEWS_CASES)/sdc_arrival.log
	python3 scripts/views/damage.py pin-order $(BLOCK_DIR)/pin_order.cfg $(VIEWS_CASES)/pin_order.cfg
	if FLOW=$(FLOW) VIEWS_OUT=$(VIEWS_CASES) PIN_ORDER=$(VIEWS_CASES)/pin_order.cfg $(OPENROAD) \
	    $(VIEWS_LIB)/pin_order.tcl > $(VIEWS_CASES)/pin_order.log 2>&1; then \
	    echo "pin_order.tcl passed a swapped order file"; exit 1; fi
	grep -q 'places "south snap_elem0_i\[0\]" where .* has "south snap_elem0_i\[1\]"' $(VIEWS_CASES)/pin_order.log
	@echo "every view check refused its damaged copy"

# Views of an ECO's database from its sign-off's timing. A metal-only change
# keeps the block's abstract and pin order, so both must equal the base's
# (the pin order without its header, which names the database it was read from).
.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory views views-fails FLOW=$(ECO_DIR) VIEWS_OUT=$(ECO_DIR)/views \
	    VIEWS_TIMING=build/signoff/$(DESIGN)-$(ECO)/timing
	$(MAKE) --no-print-directory build/views/$(DESIGN).lef build/views/$(DESIGN).pin_order.cfg
	cmp $(ECO_DIR)/views/$(DESIGN).lef build/views/$(DESIGN).lef
	grep -v '^#' $(ECO_DIR)/views/$(DESIGN).pin_order.cfg > $(ECO_DIR)/views/work/pin_order.eco
	grep -v '^#' build/views/$(DESIGN).pin_order.cfg > $(ECO_DIR)/views/work/pin_order.base
	cmp $(ECO_DIR)/views/work/pin_order.eco $(ECO_DIR)/views/work/pin_order.base
	@echo "views of $(ECO): LEF and pin order equal to the base's"

# The block's LEF and pin order against those of an earlier release, kept
# outside the repository by its own build (RELEASE_VIEWS names the folder
# that holds that release's hatysa_eq.lef and hatysa_eq.pin_order.cfg). The
# LEF must be equal byte for byte, and the pin order but for its header.
.PHONY: views-compare views-compare-fails
RELEASE_VIEWS ?= build/release_1_4

views-compare: build/views/$(DESIGN).lef build/views/$(DESIGN).pin_order.cfg
	test -s $(RELEASE_VIEWS)/$(DESIGN).lef
	test -s $(RELEASE_VIEWS)/$(DESIGN).pin_order.cfg
	cmp $(RELEASE_VIEWS)/$(DESIGN).lef build/views/$(DESIGN).lef
	@mkdir -p build/views/work
	grep -v '^#' $(RELEASE_VIEWS)/$(DESIGN).pin_order.cfg > build/views/work/pin_order.release
	grep -v '^#' build/views/$(DESIGN).pin_order.cfg > build/views/work/pin_order.this
	cmp build/views/work/pin_order.release build/views/work/pin_order.this
	@echo "views-compare: LEF and pin order equal to those in $(RELEASE_VIEWS)"

# A release LEF with one pin moved must be refused.
views-compare-fails: build/views/$(DESIGN).lef
	@mkdir -p build/views/work/release_moved
	cp $(RELEASE_VIEWS)/$(DESIGN).pin_order.cfg build/views/work/release_moved/
	awk '/^  PIN snap_valid/ { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 1; done = 1 } { print }' \
	    $(RELEASE_VIEWS)/$(DESIGN).lef > build/views/work/release_moved/$(DESIGN).lef
	! cmp -s build/views/work/release_moved/$(DESIGN).lef $(RELEASE_VIEWS)/$(DESIGN).lef
	if $(MAKE) --no-print-directory views-compare RELEASE_VIEWS=build/views/work/release_moved > build/views/work/release_moved.log 2>&1; then \
	    echo "views-compare passed a LEF with snap_valid moved"; exit 1; fi
	@echo "views-compare refused a LEF with snap_valid moved"
