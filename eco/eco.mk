# ==============================================================================
# eco.mk  Write-only key ECO on the base database
# ==============================================================================

ECO_VARIANT  := write_only_keys
ECO_NAME     := dunedin_ime_$(ECO_VARIANT)
ECO_SOURCE   := $(CURDIR)/build/eco/source
ECO_RESULTS  := $(WORK)/results/asap7/dunedin_ime/$(ECO_VARIANT)
ECO_CHECKS   := $(CURDIR)/build/checks_eco
ECO_PATCHES  := $(addprefix $(CURDIR)/eco/,rtl.patch model.patch tb.patch)
ECO_RTL      := $(patsubst $(CURDIR)/%,$(ECO_SOURCE)/%,$(RTL_FILES))

# The routed result depends on the thread count, so the ECO stage runs on a
# fixed count whatever NUM_CORES is. It runs alone, and its records are at 12.
ECO_CORES    := 12

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK) \
           FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_CORES=$(ECO_CORES) \
           VERILOG_FILES='$(ECO_RTL)' \
           DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-source eco-synth eco-route eco-final eco-signoff eco-signoff-run eco-own-checks-layout \
        eco-model-tests eco-function check-eco_paths

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/ stay as released. The patches are applied to a
# copy, and a patch that does not apply cleanly stops the build.

ECO_ORIGINALS := $(sort $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/rtl/macros/*.sv $(CURDIR)/tb/* \
                   $(CURDIR)/model/*.py $(CURDIR)/tests/*.py))

eco-source: $(ECO_SOURCE)/applied

$(STAMPS)/eco_source.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_ORIGINALS))

$(ECO_SOURCE)/applied: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# This netlist is what the ECO must equal. It is not placed.

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(STAMPS)/eco_synth.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(SYNTH_INPUTS))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SOURCE)/applied $(STAMPS)/eco_synth.sha
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# The script reads a copy of the release database, so that the release stays
# as built, and writes 6_1_fill.odb of its own variant. ORFS's final report and
# GDS steps then run on that variant unchanged.

eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# A round that stops with DRT-1231 (a pin without an access point) names the
# pin in its log. The pin is added to the clear list and the script runs again
# from the start, so each round repeats the edit and destroys the wires of every
# listed pin's net before the route. A round that fails for any other reason,
# or the last round, stops the build. The list and each round's log stay in
# the build for the run record.

ECO_ROUTE_ROUNDS := 6
ECO_LOGS         := $(WORK)/logs/asap7/dunedin_ime/$(ECO_VARIANT)
ECO_CLEAR_PINS   := $(ECO_RESULTS)/6_0_eco_clear_pins.txt

$(STAMPS)/eco_route.sha: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$@,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(CURDIR)/eco/write_only_keys.tcl $(CURDIR)/eco/eco.mk)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_route.sha
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $@ $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_0_eco*.log
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	: > $(ECO_CLEAR_PINS)
	round=1; while :; do \
	    if ECO_CLEAR_PINS=$(ECO_CLEAR_PINS) $(ECO_ORFS) run RUN_LOG_NAME_STEM=6_0_eco_$$round \
	           RUN_SCRIPT=$(CURDIR)/eco/write_only_keys.tcl; then break; fi; \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_LOGS)/6_0_eco_$$round.log); \
	    if [ -z "$$pins" ] || [ $$round -ge $(ECO_ROUTE_ROUNDS) ]; then \
	        echo "eco-route: round $$round failed without a pin to clear, or was the last"; exit 1; \
	    fi; \
	    printf '%s\n' "$$pins" >> $(ECO_CLEAR_PINS); \
	    echo "eco-route: round $$round stopped at $$pins; clearing its net and routing again"; \
	    round=$$((round + 1)); \
	done
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/final.sha
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) run RUN_LOG_NAME_STEM=final_names RUN_SCRIPT=$(CURDIR)/flow/final_names.tcl
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------
# The ECO's own checks are the release's, pointed at the ECO database, the
# patched RTL and the ECO's sign-off report.

ECO_CHECK_SETTINGS := CHECKS=$(ECO_CHECKS) CHECK_RESULTS=$(ECO_RESULTS) RESET_RTL_ROOT=$(ECO_SOURCE) \
                      SIGNOFF_NAME=$(ECO_NAME) IDLE_NAME=$(ECO_NAME)_idle \
                      VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(WORK)/views_$(ECO_VARIANT) \
                      VIEWS_CHECK=$(WORK)/views_check_$(ECO_VARIANT)

eco-signoff: eco-final
	-$(MAKE) --no-print-directory -j2 eco-signoff-run eco-own-checks-layout
	-$(MAKE) --no-print-directory -j1 -k check-idle_power $(ECO_CHECK_SETTINGS)

eco-signoff-run:
	@mkdir -p $(ECO_CHECKS)
	signoff run signoff/$(ECO_NAME).toml --out $(SIGNOFF_OUT)/$(ECO_NAME) $(ECO_SIGNOFF_FLAGS) 2>&1 | tee $(ECO_CHECKS)/signoff.log

eco-own-checks-layout:
	-$(MAKE) --no-print-directory -j1 -k $(addprefix check-,$(filter-out idle_power,$(OWN_CHECKS))) $(ECO_CHECK_SETTINGS)

# runs/signoff.csv holds no figures of the ECO configuration until its first
# full run, which therefore records them. Later runs are checked against them.
ECO_RECORDED      := $(shell grep -qs '^$(ECO_NAME),' runs/signoff.csv && echo yes)
ECO_SIGNOFF_FLAGS ?= $(if $(ECO_RECORDED),,--record)

# ------------------------------------------------------------------------------
# Paths through the ECO's nets
# ------------------------------------------------------------------------------
# Every net whose routing differs from the release is timed in both
# databases, each with its own sign-off parasitics, in both modes at SS, TT
# and FF. The check fails on a negative slack or a net without figures.

ECO_PATHS := $(ECO_CHECKS)/eco_paths
ECO_TIMING_RUNS := $(foreach side,before after,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_PATHS)/$(side)_$(mode)_$(corner).txt)))

$(ECO_PATHS)/nets.txt:
	@mkdir -p $(ECO_PATHS)
	python3 eco/route_diff.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def --nets $@ | tee $(ECO_PATHS)/route_diff.txt

$(ECO_TIMING_RUNS): $(ECO_PATHS)/%.txt: $(ECO_PATHS)/nets.txt
	side=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); corner=$(word 3,$(subst _, ,$*)); \
	TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_WORK=$(ECO_PATHS)/work TIMING_NETS=$< TIMING_OUT=$@ \
	TIMING_ODB=$$(if [ $$side = before ]; then echo $(RESULTS)/6_final.odb; else echo $(ECO_RESULTS)/6_final.odb; fi) \
	TIMING_SPEF=$(SIGNOFF_OUT)/$$(if [ $$side = before ]; then echo dunedin_ime; else echo $(ECO_NAME); fi)/parasitics/$$corner.spef \
	    $(ECO_ORFS) NUM_CORES=1 run RUN_LOG_NAME_STEM=eco_paths_$* RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl > $(ECO_PATHS)/$*.log 2>&1

check-eco_paths:
	$(call own_check,eco_paths,rm -rf $(ECO_PATHS) && $(MAKE) --no-print-directory -j4 $(ECO_TIMING_RUNS) && \
	    python3 eco/eco_paths.py $(ECO_PATHS) $(ECO_PATHS)/nets.txt $(ECO_PATHS)/table.txt)

# ------------------------------------------------------------------------------
# Checks for CI
# ------------------------------------------------------------------------------

eco-model-tests: eco-source
	cd $(ECO_SOURCE) && python3 -m unittest tests.test_model

eco-function: eco-source
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(CURDIR)/build/signoff/eco_function
