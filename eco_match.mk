# Which of an ECO's new cones the base netlist already computes
# eco/NAME/match_*.py name the terms to look for, eco/NAME/registers the new
# registers (name, the base prefix whose inputs are searched, the options).
ECO_MATCH_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MATCH_FILES = $(wildcard eco/$(ECO)/match_*.py)
ECO_REGISTERS = $(wildcard eco/$(ECO)/registers)

.PHONY: eco-net-match eco-net-match-fails

$(ECO_DIR)/base.v: $(BASE)/fill.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) scripts/eco_write_netlist.tcl > $(@D)/logs/base_netlist.log 2>&1 \
	    || { mkdir -p $(@D)/logs; tail $(@D)/logs/base_netlist.log; exit 1; }

eco-net-match: $(ECO_DIR)/base.v $(ECO_DIR)/synth.v
	@test -n "$(ECO_MATCH_FILES)" || { echo "eco-net-match: eco/$(ECO) has no match files"; exit 1; }
	{ for file in $(ECO_MATCH_FILES); do for lane in 0 1; do \
	    echo "== $$file lane $$lane"; \
	    python3 scripts/eco_net_match.py --netlist $(ECO_DIR)/base.v --liberty $(ECO_MATCH_LIB) \
	        --targets $$file --set lane=$$lane --vectors 8192 --pairs || exit 1; \
	done; done; \
	while read -r register prefix option; do \
	    python3 scripts/eco_cone_cost.py --base $(ECO_DIR)/base.v --new $(ECO_DIR)/synth.v \
	        --liberty $(ECO_MATCH_LIB) --register "$$register" --prefix "$$prefix" --set $$option \
	        $(foreach file,$(ECO_MATCH_FILES),--match $(file)) || exit 1; \
	done < $(ECO_REGISTERS); } > $(ECO_DIR)/net_match.txt
	grep -v '^ *pairs: \|^ *sg13g2' $(ECO_DIR)/net_match.txt | cut -c1-160

# A match file whose registers the netlist lacks must stop the search.
eco-net-match-fails: $(ECO_DIR)/base.v
	if python3 scripts/eco_net_match.py --netlist $(ECO_DIR)/base.v --liberty $(ECO_MATCH_LIB) \
	    --targets tests/cases/eco_match_missing.py > $(ECO_DIR)/logs/net_match_missing.log 2>&1; then \
	    echo "eco_net_match.py passed a match file whose registers are missing"; exit 1; fi
	grep -q '^no source registers found in ' $(ECO_DIR)/logs/net_match_missing.log
	@echo "eco_net_match.py refused the match file with missing registers"

# The saturation ECO's patch, generated from run 25's netlist and placement
# by eco/saturation/generate_patch.py and committed as eco/saturation/patch.tcl
# with its chain lengths. It is written again only on request, since its
# spares and nets are those of run 25's database.
.PHONY: eco-patch
eco-patch: $(ECO_DIR)/base.v
	@mkdir -p $(ECO_DIR)/generate
	python3 eco/$(ECO)/generate_patch.py --netlist $(ECO_DIR)/base.v --liberty $(ECO_MATCH_LIB) \
	    --work $(ECO_DIR)/generate --out eco/$(ECO)/patch.tcl --chains eco/$(ECO)/chains $(ECO_PATCH_ARGS)

# The saturation trial of run 27: the exact flag built from spares by the
# same script, with the spare diodes of its first three builds, into a
# folder of its own. It is a study and no ECO, and the engine stops it on its
# antenna check. Since 1.4 the script builds the tap test in a flop of its
# own, which run 27 did not.
ECO_TRIAL_DIR = build/eco/$(ECO)_trial
ECO_TRIAL_ARGS = --rule exact --antennas eco/$(ECO)/trial_antennas.rpt

.PHONY: eco-trial eco-trial-patch eco-trial-picture
eco-trial-patch: $(ECO_DIR)/base.v
	@mkdir -p $(ECO_TRIAL_DIR)/logs
	python3 eco/$(ECO)/generate_patch.py --netlist $(ECO_DIR)/base.v --liberty $(ECO_MATCH_LIB) \
	    --work $(ECO_TRIAL_DIR)/generate --out $(ECO_TRIAL_DIR)/patch.tcl --chains $(ECO_TRIAL_DIR)/chains \
	    $(ECO_TRIAL_ARGS)

eco-trial: eco-trial-patch
	rm -f $(ECO_TRIAL_DIR)/*.odb $(ECO_TRIAL_DIR)/*.odb.part
	OUT=$(ECO_TRIAL_DIR) ECO_BASE=$(BASE) ECO_PATCH=$(ECO_TRIAL_DIR)/patch.tcl FILL_RULES=$(BASE)/fill.json \
	    $(OPENROAD) -log $(ECO_TRIAL_DIR)/logs/eco.log $(FLOW_LIB)/metal_eco.tcl

# Picture of the trial's spares and their input wires over the base's cells
eco-trial-picture: eco-trial-patch
	python3 scripts/eco_trial_picture.py --places $(ECO_DIR)/base.v.places --patch $(ECO_TRIAL_DIR)/patch.tcl \
	    --out $(ECO_TRIAL_DIR)/trial.png \
	    --title "Saturation trial (run 27): spares taken (red) and their input wires, over run 25's cells"

# Free-running clocks near each lane's late tap overflow nets, with the setup
# budget and hold that each leaves a spare flop (eco/NAME/clock_budget), one
# corner a session
ECO_BUDGET_DIR = $(ECO_DIR)/clock_budget
ECO_BUDGET_RADIUS = 400

.PHONY: eco-clock-budget
eco-clock-budget: $(BASE)/fill.odb $(BASE)/final.spef | sram-libs
	@test -f eco/$(ECO)/clock_budget || { echo "eco-clock-budget: eco/$(ECO)/clock_budget is missing"; exit 1; }
	@mkdir -p $(ECO_BUDGET_DIR)
	grep -v '^#' eco/$(ECO)/clock_budget | while read -r lane flag late; do \
	    for corner in slow fast; do \
	        BUDGET_DB=$(BASE)/fill.odb BUDGET_SPEF=$(BASE)/final.spef BUDGET_SDC=$(FUNC_SDC) BUDGET_CORNER=$$corner \
	        BUDGET_LATE="$$late" BUDGET_FLAG="$$flag" BUDGET_RADIUS=$(ECO_BUDGET_RADIUS) \
	        BUDGET_OUT=$(ECO_BUDGET_DIR)/lane$$lane.$$corner.txt \
	            $(OPENROAD) scripts/eco_clock_budget.tcl > $(ECO_BUDGET_DIR)/lane$$lane.$$corner.log 2>&1 \
	            || { tail -n 3 $(ECO_BUDGET_DIR)/lane$$lane.$$corner.log; exit 1; }; \
	    done; \
	done
	python3 scripts/eco_clock_budget.py $$(grep -v '^#' eco/$(ECO)/clock_budget | \
	    awk '{printf " --lane %s:$(ECO_BUDGET_DIR)/lane%s.slow.txt:$(ECO_BUDGET_DIR)/lane%s.fast.txt", $$1, $$1, $$1}') \
	    | tee $(ECO_BUDGET_DIR)/budget.txt

# Picture of the committed patch's spares and their input wires
.PHONY: eco-patch-picture
eco-patch-picture: $(ECO_DIR)/base.v
	python3 scripts/eco_trial_picture.py --places $(ECO_DIR)/base.v.places --patch eco/$(ECO)/patch.tcl \
	    --out $(ECO_DIR)/patch.png \
	    --title "Release 1.4 patch (run 30): spares taken (red) and their input wires over the cells of run 25"
