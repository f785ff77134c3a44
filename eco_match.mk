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

# The saturation trial: the exact flag built from spares by
# eco/saturation/generate_patch.py, with the spare diodes of its first three
# builds, into a folder of its own. It is a study and no ECO: its patch is
# written under build/, and eco/saturation has no patch.tcl, so make signoff
# leaves it out. The engine stops it on its antenna check.
# ECO_TRIAL_ARGS=--negative-clamp ECO_TRIAL_DIR=build/eco/saturation_clamp
# builds the flag with the negative clamp counted as a saturation instead
# (run 29), without the diodes, which that build did not need.
ECO_TRIAL_DIR = build/eco/$(ECO)_trial
ECO_TRIAL_ARGS = --antennas eco/$(ECO)/trial_antennas.rpt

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
