# Ring reset against the configuration register's capture, included by the Makefile

RING_RACE_DIR := build/ring_race
RING_RACE_HEAD := $(RING_RACE_DIR)/head
RING_RACE_BASE := 52a0ddc
RING_RACE_BASE_DIR := $(RING_RACE_DIR)/base
RING_RACE_SCRIPT := tests/sta/ring_reset_race.tcl
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
RING_RACE_LIBS_slow = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEW_DIR)/$(SRAM)_slow_1p08V_125C.lib
RING_RACE_LIBS_fast = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEW_DIR)/$(SRAM)_fast_1p32V_m55C.lib

.PHONY: ring-reset-race ring-reset-race-fails

# Names of one list in a design file, each under a folder
ring_race_files = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[3], name) for name in json.load(open(sys.argv[1]))[sys.argv[2]] or []))' \
    $(1) $(2) $(3))

# RTL sets
$(RING_RACE_HEAD)/synth.digest $(RING_RACE_HEAD)/synth.v: RACE_JSON = $(DESIGN_JSON)
$(RING_RACE_HEAD)/synth.digest $(RING_RACE_HEAD)/synth.v: RACE_RTL = $(RTL_FILES)
$(RING_RACE_HEAD)/synth.digest $(RING_RACE_HEAD)/synth.v: RACE_INCLUDES = $(RTL_INCLUDES)

$(RING_RACE_BASE_DIR)/synth.digest $(RING_RACE_BASE_DIR)/synth.v: RACE_JSON = $(RING_RACE_BASE_DIR)/design.json
$(RING_RACE_BASE_DIR)/synth.digest $(RING_RACE_BASE_DIR)/synth.v: RACE_RTL = \
    $(call ring_race_files,$(RING_RACE_BASE_DIR)/design.json,files,$(RING_RACE_BASE_DIR))
$(RING_RACE_BASE_DIR)/synth.digest $(RING_RACE_BASE_DIR)/synth.v: RACE_INCLUDES = \
    $(call ring_race_files,$(RING_RACE_BASE_DIR)/design.json,inc,$(RING_RACE_BASE_DIR))

# Synthesis of one set by the flow's own script, into the set's folder
# The digests are kept, since make would otherwise delete them as intermediate
# files of the pattern rules and resynthesize on every call.
.SECONDARY: $(RING_RACE_HEAD)/synth.digest $(RING_RACE_BASE_DIR)/synth.digest

$(RING_RACE_DIR)/%/synth.digest: FORCE | sram-libs
	$(call digest,$(RACE_JSON) $(RACE_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/abc.script $(FLOW_LIB)/adder_map.v \
	    $(BLOCK_DIR)/setup.tcl)

$(RING_RACE_DIR)/%/synth.v: $(RING_RACE_DIR)/%/synth.digest
	@mkdir -p $(@D)/logs
	OUT=$(@D) RTL_FILES="$(RACE_RTL)" RTL_INCLUDES="$(RACE_INCLUDES)" \
	    yosys -q -l $(@D)/logs/synth.log -c $(FLOW_LIB)/synth.tcl

# The check of one set's netlist at one corner, logged in the set's folder
ring_race_check = NETLIST=$(1)/synth.v CORNER=$(2) LIBERTY="$(RING_RACE_LIBS_$(2))" FUNC_SDC=$(FUNC_SDC) RACE_OUT=$(1) \
    sta -no_init -no_splash -threads $(THREADS) -exit $(RING_RACE_SCRIPT) > $(1)/race_$(2).log 2>&1

ring-reset-race: $(RING_RACE_HEAD)/synth.v
	$(call ring_race_check,$(RING_RACE_HEAD),slow) || { tail -n 20 $(RING_RACE_HEAD)/race_slow.log; exit 1; }
	grep '^RACE PASS' $(RING_RACE_HEAD)/race_slow.log
	$(call ring_race_check,$(RING_RACE_HEAD),fast) || { tail -n 20 $(RING_RACE_HEAD)/race_fast.log; exit 1; }
	grep '^RACE PASS' $(RING_RACE_HEAD)/race_fast.log

# The check must fail on the old RTL at one corner, for the paths themselves
define ring_race_refused
	if $(call ring_race_check,$(RING_RACE_BASE_DIR),$(1)); then \
	    echo "the ring reset race check passed the RTL of $(RING_RACE_BASE) at the $(1) corner"; exit 1; fi
	grep '^RACE FAIL: ring_rst_n reaches 34 of 34 capture endpoints' $(RING_RACE_BASE_DIR)/race_$(1).log
	grep '^RACE FAIL: ring_rst_n violates \(hold\|setup\) at offsets' $(RING_RACE_BASE_DIR)/race_$(1).log
endef

# The RTL of 52a0ddc cleared the shift register with the node's synchronized
# reset, which asserts at once, and gated the configuration register's clock
# and the image toggle with it. The check must find those paths at both
# corners. Its files come from git, so the target fails without the history.
ring-reset-race-fails:
	@mkdir -p $(RING_RACE_BASE_DIR)/rtl
	git show $(RING_RACE_BASE):design.json > $(RING_RACE_BASE_DIR)/design.json.new
	for file in design.json $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	        $(RING_RACE_BASE_DIR)/design.json.new); do \
	    git show $(RING_RACE_BASE):$$file > $(RING_RACE_BASE_DIR)/$$file.new || exit 1; \
	    cmp -s $(RING_RACE_BASE_DIR)/$$file.new $(RING_RACE_BASE_DIR)/$$file && rm $(RING_RACE_BASE_DIR)/$$file.new \
	        || mv $(RING_RACE_BASE_DIR)/$$file.new $(RING_RACE_BASE_DIR)/$$file; \
	done
	$(MAKE) --no-print-directory $(RING_RACE_BASE_DIR)/synth.v
	$(call ring_race_refused,slow)
	$(call ring_race_refused,fast)
	@echo "the ring reset race check refused the RTL of $(RING_RACE_BASE)"
