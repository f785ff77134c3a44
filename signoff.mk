# make signoff: the flow to GDS, then every part of the sign-off in chains side by side

SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_MACHINE_CORES ?= 15

# Chains
# Parts that write the same folder share a chain, which runs them in order.
# The base's sign-off leads the chain of the parts that write into the base's
# flow folder. ir-feeds reads its report, so the IR parts close that chain.
SIGNOFF_BASE_THREADS ?= 5
SIGNOFF_BASE_CHAIN := signoff-full check-floorplan-final fill-fails fill-bound ir-feeds ir-feeds-fails

# scan-shift and power-ratio share build/gate, and spare-report and
# density-windows share their folders with their failing cases.
SIGNOFF_CHECK_THREADS ?= 2
SIGNOFF_CHECK_CHAIN := scan-shift power-ratio four-state bench-random fill-bound-fails density-windows \
    density-windows-fails spare-report spare-report-fails saturation-mutants order-bench order-bench-fails \
    order-bench-ring-fails ring-reset-race ring-reset-race-fails lane-unit

# The patched copies of ECOs that change the function: their model tests,
# their bench, their hand mutants and sign-off's function group. All write
# the ECO's own folder, so they run in one chain.
SIGNOFF_FUNCTION_ECOS := $(patsubst eco/%/rtl.patch,%,$(wildcard eco/*/rtl.patch))
SIGNOFF_FUNCTION_CHAIN := $(foreach name,$(SIGNOFF_FUNCTION_ECOS),eco-model-test-$(name) eco-bench-$(name) \
    eco-mutants-$(name) eco-function-$(name))
$(foreach name,$(SIGNOFF_FUNCTION_ECOS),$(foreach step,model-test bench mutants function,\
    $(eval SIGNOFF_GOAL_eco-$(step)-$(name) := eco-$(step) ECO=$(name))))
SIGNOFF_CHECK_CHAIN += $(SIGNOFF_FUNCTION_CHAIN)

SIGNOFF_CASE_THREADS ?= 2
SIGNOFF_CASE_CHAIN := eco-fails

# Each ECO is built, signed off and recorded in one lane. ECOs are dealt to
# at most SIGNOFF_ECO_LANES lanes in turn, and the lanes share the cores
# that the other chains leave. With SIGNOFF_ARGS=--record the base's and
# each ECO's sign-off write their own rows of runs/signoff.csv, which
# sign-off locks while it rewrites the file.
SIGNOFF_ECO_LANES ?= 2
SIGNOFF_LANES := $(shell seq 1 $(words $(wordlist 1,$(SIGNOFF_ECO_LANES),$(ECO_NAMES))))
SIGNOFF_ECO_THREADS := $(if $(SIGNOFF_LANES),$(shell echo $$(( ($(SIGNOFF_MACHINE_CORES) - $(SIGNOFF_BASE_THREADS) \
    - $(SIGNOFF_CHECK_THREADS) - $(SIGNOFF_CASE_THREADS)) / $(words $(SIGNOFF_LANES)) ))))
signoff_lane_ecos = $(shell printf '%s\n' $(ECO_NAMES) | \
    awk 'NR % $(words $(SIGNOFF_LANES)) == $(1) % $(words $(SIGNOFF_LANES))')
$(foreach lane,$(SIGNOFF_LANES),$(eval SIGNOFF_LANE_$(lane) := \
    $(foreach name,$(call signoff_lane_ecos,$(lane)),eco-build-$(name) eco-signoff-$(name) eco-record-$(name))))
$(foreach name,$(ECO_NAMES),$(foreach step,build signoff record,\
    $(eval SIGNOFF_GOAL_eco-$(step)-$(name) := eco-$(step) ECO=$(name))))

SIGNOFF_PARTS = $(SIGNOFF_BASE_CHAIN) $(SIGNOFF_CHECK_CHAIN) $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane))) \
    $(SIGNOFF_CASE_CHAIN)
SIGNOFF_CHAINS = $(words base check case $(SIGNOFF_LANES))
SIGNOFF_THREAD_SUM = $(shell echo $$(( $(SIGNOFF_BASE_THREADS) + $(SIGNOFF_CHECK_THREADS) + $(SIGNOFF_CASE_THREADS) \
    + $(words $(SIGNOFF_LANES)) * $(or $(SIGNOFF_ECO_THREADS),0) )))

# Thread counts and order
# With SIGNOFF_SERIAL=1 the parts run one at a time at the usual counts.
signoff_order = $(if $(word 2,$(1)),$(eval signoff-part-$(word 2,$(1)): | signoff-part-$(firstword $(1)))$(call \
    signoff_order,$(wordlist 2,$(words $(1)),$(1))))
signoff_chain = $(foreach part,$(1),$(eval SIGNOFF_PINS_$(part) := $(if $(SIGNOFF_SERIAL),,$(2))))$(call \
    signoff_order,$(1))

$(call signoff_chain,$(SIGNOFF_BASE_CHAIN),THREADS=$(SIGNOFF_BASE_THREADS) SIGNOFF_CORES=$(SIGNOFF_BASE_THREADS))
$(call signoff_chain,$(SIGNOFF_CHECK_CHAIN),THREADS=$(SIGNOFF_CHECK_THREADS) SIGNOFF_CORES=$(SIGNOFF_CHECK_THREADS))
$(call signoff_chain,$(SIGNOFF_CASE_CHAIN),THREADS=$(SIGNOFF_CASE_THREADS) ECO_THREADS=$(SIGNOFF_CASE_THREADS))
$(foreach lane,$(SIGNOFF_LANES),$(call signoff_chain,$(SIGNOFF_LANE_$(lane)),\
    THREADS=$(SIGNOFF_ECO_THREADS) SIGNOFF_CORES=$(SIGNOFF_ECO_THREADS) ECO_THREADS=$(SIGNOFF_ECO_THREADS)))

# Reads across chains: the workload VCD of power-ratio, and the routed ECO
# database (ECO_CASE_DB) that the engine's wire case damages
SIGNOFF_CASE_ECO = $(filter $(patsubst build/eco/%/final.odb,%,$(ECO_CASE_DB)),$(ECO_NAMES))

signoff-part-ir-feeds: | signoff-part-power-ratio
signoff-part-eco-fails: | $(addprefix signoff-part-eco-build-,$(SIGNOFF_CASE_ECO))

# One part and its log
# Every part's make would check the base's stage digests, and makes side by
# side would rewrite the same digest files. The base is finished before the
# chains start, so its files are taken as they stand. A part's own make runs
# one job at a time, so that it takes no slot of another chain.
SIGNOFF_BASE_FILES = $(OUT)/final.gds $(OUT)/final.odb $(OUT)/fill.odb $(OUT)/fill.json
SIGNOFF_PART_TARGETS = $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# make -n prints each part's commands, one part at a time, instead of
# overwriting its last log.
SIGNOFF_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_log = $(if $(SIGNOFF_DRY_RUN),,> $(SIGNOFF_LOGS)/$(1).log 2>&1)

ifdef SIGNOFF_PART
.NOTPARALLEL:
endif

.PHONY: signoff signoff-parts signoff-chains $(SIGNOFF_PART_TARGETS)

$(SIGNOFF_PART_TARGETS): signoff-part-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$* started"
	@{ date '+start %s %F %T'; \
	    $(MAKE) --no-print-directory $(addprefix --assume-old=,$(SIGNOFF_BASE_FILES)) $(or $(SIGNOFF_GOAL_$*),$*) \
	        $(SIGNOFF_PINS_$*) SIGNOFF_PART=$* < /dev/null; \
	    status=$$?; date "+end %s %F %T exit $$status"; } $(call signoff_log,$*)
	@tail -n 1 $(SIGNOFF_LOGS)/$*.log | awk '{ print "$* " ($$NF == 0 ? "passed" : "failed") " at " $$4 }'

signoff-parts: $(SIGNOFF_PART_TARGETS)

# Result and minutes of a part from the first and last lines of its log
SIGNOFF_TIMES = awk 'NR == 1 && $$1 == "start" { start = $$2 } { last = $$0 } \
    END { split(last, end, " "); if (start == "" || end[1] != "end") print "stopped -"; \
    else printf "%s %.1f\n", end[6] == 0 ? "pass" : "fail", (end[2] - start) / 60 }'

signoff-chains:
	@echo "base, $(SIGNOFF_BASE_THREADS) threads: $(SIGNOFF_BASE_CHAIN)"
	@echo "checks, $(SIGNOFF_CHECK_THREADS) threads: $(SIGNOFF_CHECK_CHAIN)"
	@$(foreach lane,$(SIGNOFF_LANES),echo "ECO lane $(lane), $(SIGNOFF_ECO_THREADS) threads: $(SIGNOFF_LANE_$(lane))";)
	@echo "cases, $(SIGNOFF_CASE_THREADS) threads: $(SIGNOFF_CASE_CHAIN)"
	@echo "$(SIGNOFF_CHAINS) chains, $(SIGNOFF_THREAD_SUM) of $(SIGNOFF_MACHINE_CORES) cores"
	$(if $(SIGNOFF_SERIAL),@echo "SIGNOFF_SERIAL runs one part at a time at the usual thread counts")

# The whole sign-off from a clean checkout. Every part runs, and the target
# fails at the end if any part failed.
signoff: $(OUT)/final.gds
	@test $(or $(SIGNOFF_ECO_THREADS),1) -ge 1 -a $(SIGNOFF_THREAD_SUM) -le $(SIGNOFF_MACHINE_CORES) || \
	    { echo "make signoff: chains of $(SIGNOFF_THREAD_SUM) threads, with $(SIGNOFF_ECO_THREADS) in each ECO lane," \
	        "do not fit $(SIGNOFF_MACHINE_CORES) cores"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log
	@$(MAKE) --no-print-directory -j $(if $(SIGNOFF_SERIAL)$(SIGNOFF_DRY_RUN),1,$(SIGNOFF_CHAINS)) signoff-parts \
	    || echo "make signoff: the chains stopped early"
	@failed=""; \
	printf '%-28s %-8s %7s\n' part result minutes; \
	for part in $(SIGNOFF_PARTS); do \
	    if [ -e $(SIGNOFF_LOGS)/$$part.log ]; then set -- $$($(SIGNOFF_TIMES) $(SIGNOFF_LOGS)/$$part.log); \
	    else set -- "not run" -; fi; \
	    printf '%-28s %-8s %7s\n' $$part "$$1" $$2; \
	    [ "$$1" = pass ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "make signoff: every part passed"
