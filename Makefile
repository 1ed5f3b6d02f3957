# ==============================================================================
# Makefile  Dunedin-IME implementation flow
# ==============================================================================

FLOW_HOME        ?= /opt/orfs/flow
WORK             ?= $(CURDIR)/build/flow
RTL_FILES        ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/rtl/*.v))
# The releases were built at 12 threads. Placement, the clock tree and routing
# give another database at another count, so 12 is the default, and a plain
# make signoff repeats a run of the same commit. The ECO stage runs on four
# whatever this is.
NUM_CORES        ?= 12
SETTINGS         ?= $(CURDIR)/flow/floorplan_settings.tcl

RESULTS          := $(WORK)/results/asap7/dunedin_ime/base
FLOORPLAN_INPUTS := $(addprefix $(CURDIR)/flow/,config.mk floorplan_settings.tcl plan.tcl pins.tcl \
                      macros.tcl clock_entry.tcl pdn.tcl scan_swap.tcl)
PLACE_INPUTS     := $(addprefix $(CURDIR)/flow/,scan_stitch.tcl supplies.tcl)
CTS_INPUTS       := $(addprefix $(CURDIR)/flow/,pre_cts.tcl post_cts.tcl scan_reorder.tcl post_cts.sdc) $(CURDIR)/constraints/func.sdc
ROUTE_INPUTS     := $(addprefix $(CURDIR)/flow/,supply_rc.tcl final_names.tcl)

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The platform
# assigns DONT_USE_CELLS outright, so the whole list goes on ORFS's command line.
DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES='$(RTL_FILES)' \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(2)

.PHONY: synth size floorplan place cts grt route final report-place report-hold report-macro-inputs gating-rule ci ci-place ci-chains check-floorplan test-check-floorplan early clean \
        model-tests signoff-function early-place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# A stage is redone when the content of its inputs changes, not their dates:
# each stage has a stamp that holds a digest of its inputs and is rewritten
# only when the digest differs. ORFS tracks dates, and not the hook scripts,
# so each stage is run by its do- targets, which build without looking back,
# and a stage whose stamp changed starts clean.

STAMPS := $(WORK)/stamps
SYNTH_INPUTS     := $(RTL_FILES) $(CURDIR)/constraints/func.sdc $(CURDIR)/flow/implementation.sdc $(CURDIR)/flow/config.mk
BACKEND_INPUTS   := $(CURDIR)/flow/backend.mk

digest = cat $(1) | sha256sum | cut -d' ' -f1
define stamp
	@mkdir -p $(STAMPS)
	@new=$$($(call digest,$(2))); \
	 if [ "$$(cat $(1) 2>/dev/null)" != "$$new" ]; then echo "$$new" > $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.sha: FORCE
	$(call stamp,$@,$(PLACE_INPUTS))
$(STAMPS)/cts.sha: FORCE
	$(call stamp,$@,$(CTS_INPUTS) $(BACKEND_INPUTS))
$(STAMPS)/route.sha: FORCE
	$(call stamp,$@,$(BACKEND_INPUTS))
$(STAMPS)/final.sha: FORCE
	$(call stamp,$@,$(ROUTE_INPUTS) $(BACKEND_INPUTS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# The ECO stage (flow/eco.mk) writes 5_route.odb from the routed database.
include $(CURDIR)/flow/eco.mk

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(call OPENROAD_RUN,final_names,final_names.tcl)
	$(ORFS) do-gds

# Reports and checks take the databases as they stand, so that a change in
# rtl/ does not rebuild the flow underneath them.
need = @test -f $(1) || { echo "$(1) is missing: run make $(2) first"; exit 1; }

size:
	$(call need,$(RESULTS)/1_synth.odb,synth)
	$(call OPENROAD_RUN,size,report_size.tcl)

report-place:
	$(call need,$(RESULTS)/3_place.odb,place)
	$(call OPENROAD_RUN,report_place,report_place.tcl)

report-hold:
	$(call need,$(if $(REPORT_ODB),$(REPORT_ODB),$(RESULTS)/6_final.odb),final)
	$(call OPENROAD_RUN,report_hold,report_hold.tcl)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

ci: model-tests signoff-function eco-model-tests eco-function gating-rule ci-place ci-chains test-check-floorplan early-place

model-tests:
	python3 -m unittest discover -s tests -t .

signoff-function:
	signoff run signoff/dunedin_ime.toml --only lock,design,bench,mutants,coverage \
	    --out $(CURDIR)/build/signoff/function

# The sign-off bench may not look inside the design, so the clock-gating rule
# is judged by a monitor bound into the RTL, with the bench unchanged.
gating-rule:
	checks/gating/run.sh $(CURDIR)/build/gating
	checks/gating/run.sh --self-test $(CURDIR)/build/gating

# CI stops at global placement, so the early check reads that database.
early-place: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dunedin_ime.toml --early $(RESULTS)/3_3_place_gp.odb

ci-place: $(RESULTS)/3_3_place_gp.odb
	CHECK_MODE=func  $(call OPENROAD_RUN,ci_place_func,ci_checks.tcl)
	CHECK_MODE=shift $(call OPENROAD_RUN,ci_place_shift,ci_checks.tcl)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# The chains of the placed database are traced from scan_in to scan_out: one
# chain a port, each on one clock, every flop on exactly one chain.
CHAINS_DIR := $(WORK)/ci_chains

ci-chains: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CHAINS_DIR)
	NETLIST_ODB=$(RESULTS)/3_3_place_gp.odb NETLIST_V=$(CHAINS_DIR)/3_3_place_gp.v \
	    openroad -no_splash -exit -threads 1 $(CURDIR)/flow/write_netlist.tcl
	python3 checks/scan/scan_trace.py $(CHAINS_DIR)/3_3_place_gp.v $(CHAINS_DIR) --macros $(wildcard rtl/macros/*.sv)

check-floorplan:
	$(call need,$(CHECK_ODB),floorplan)
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS=$(SETTINGS) \
	    openroad -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/flow/check_floorplan.tcl

# The bad settings must be refused, each departure with its own message.
BAD_LOG := $(WORK)/check_floorplan_bad.log

test-check-floorplan:
	$(call need,$(RESULTS)/2_floorplan.odb,floorplan)
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/2_floorplan.odb \
	    SETTINGS=$(CURDIR)/tests/cases/bad_floorplan_settings.tcl > $(BAD_LOG) 2>&1
	grep -q "FAIL  utilization" $(BAD_LOG)
	grep -q "is R0, planned MY" $(BAD_LOG)
	grep -q "north pins out of order" $(BAD_LOG)
	grep -q "signal layer M8 is above M7" $(BAD_LOG)
	@echo "check_floorplan refused the bad settings, see $(BAD_LOG)"

early:
	$(call need,$(RESULTS)/3_place.odb,place)
	signoff run signoff/dunedin_ime.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# make signoff builds to GDS, runs the sign-off command on the block and then
# the project's own checks. Every check runs whatever the others gave, and the
# summary fails unless the command says SIGNOFF PASS and every own check
# passed. A check whose status file is missing counts as failed.

SIGNOFF_OUT   := $(CURDIR)/build/signoff
CHECKS        ?= $(CURDIR)/build/checks
CHECK_RESULTS ?= $(RESULTS)
SIGNOFF_NAME  ?= dunedin_ime
IDLE_NAME     ?= dunedin_ime_idle
FINAL_ODB     := $(CHECK_RESULTS)/6_final.odb
FINAL_V       := $(CHECK_RESULTS)/6_final.v
FINAL_SPEF    := $(CHECK_RESULTS)/6_final.spef
MODES        := func shift
CORNERS      := slow typical fast
CLOCK_CHECKS := $(foreach m,$(MODES),$(foreach c,$(CORNERS),clock_arrival_$(m)_$(c)))
OWN_CHECKS   := scan_shift scan_shift_self_test reset_four_state reset_four_state_self_test \
                slvt_share floorplan_utilization idle_power $(CLOCK_CHECKS) handoff_views handoff_views_self_test

define own_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).status
	@( $(2) ) > $(CHECKS)/$(1).log 2>&1; status=$$?; echo $$status > $(CHECKS)/$(1).status; \
	 tail -n 1 $(CHECKS)/$(1).log; exit $$status
endef

.PHONY: signoff signoff-release signoff-run own-checks signoff-summary $(addprefix check-,$(OWN_CHECKS))

# The base database is built and signed off, then the write-only key ECO is
# made and signed off, and the own checks run on the ECO database
# (eco/eco.mk). The machine has 47 GB. The ECO's detailed route peaks at
# 34 GB, and one sign-off run's routing check at 13 GB, which the kernel
# killed in run full-8 with both sign-off runs and the own checks side by
# side. So each of these runs with nothing heavier beside it than the own
# checks. signoff-release signs off the base database alone with its own checks.
signoff: final eco-synth
	-$(MAKE) --no-print-directory signoff-run
	-$(MAKE) --no-print-directory eco-signoff
	-$(MAKE) --no-print-directory check-eco_paths CHECKS=$(ECO_CHECKS)
	$(MAKE) --no-print-directory signoff-summary SUMMARY_REPORTS="dunedin_ime $(ECO_NAME)" \
	    CHECKS=$(ECO_CHECKS) OWN_CHECKS="$(OWN_CHECKS) eco_paths"

signoff-release: final
	-$(MAKE) --no-print-directory signoff-run
	-$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory signoff-summary

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

signoff-run:
	@mkdir -p $(CHECKS)
	signoff run signoff/dunedin_ime.toml --out $(SIGNOFF_OUT)/dunedin_ime $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff.log

own-checks: $(addprefix check-,$(OWN_CHECKS))

check-scan_shift:
	$(call own_check,scan_shift,checks/scan/run.sh $(FINAL_V) $(CHECKS)/scan)

check-scan_shift_self_test:
	$(call own_check,scan_shift_self_test,checks/scan/run.sh --self-test $(FINAL_V) $(CHECKS)/scan_self_test)

check-reset_four_state:
	$(call own_check,reset_four_state,RESET_RTL_ROOT=$(RESET_RTL_ROOT) checks/reset/run.sh $(CHECKS)/reset && \
	    checks/reset/run.sh --netlist $(FINAL_V) $(CHECKS)/reset_netlist)

check-reset_four_state_self_test:
	$(call own_check,reset_four_state_self_test,checks/reset/run.sh --self-test $(CHECKS)/reset_self_test)

check-slvt_share:
	$(call own_check,slvt_share,CHECK_ODB=$(FINAL_ODB) openroad -no_splash -exit -threads 1 checks/layout/cells.tcl)

check-floorplan_utilization:
	$(call own_check,floorplan_utilization,$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/2_floorplan.odb)

# The idle window is the workload's last stretch, with the key loaded and no
# traffic. Its power comes from the command's power check on a configuration
# that differs only in the window.
check-idle_power:
	$(call own_check,idle_power,signoff run signoff/$(IDLE_NAME).toml --only power --out $(SIGNOFF_OUT)/$(IDLE_NAME) && \
	    python3 checks/power/idle_ratio.py $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json $(SIGNOFF_OUT)/$(IDLE_NAME)/report.json)

$(addprefix check-,$(CLOCK_CHECKS)): check-clock_arrival_%:
	$(call own_check,clock_arrival_$*,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	    CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) \
	    $(ORFS) run RUN_LOG_NAME_STEM=clock_arrival_$* RUN_SCRIPT=$(CURDIR)/checks/layout/clock_arrival.tcl)

# The hand-off views are built from the final database and read back.
check-handoff_views:
	$(call own_check,handoff_views,$(MAKE) --no-print-directory -j3 views && $(MAKE) --no-print-directory check-views)

check-handoff_views_self_test: check-handoff_views
	$(call own_check,handoff_views_self_test,$(MAKE) --no-print-directory check-views-self-test)

SUMMARY_REPORTS ?= dunedin_ime

signoff-summary:
	@failed=0; \
	 printf '%-32s %s\n' check result; \
	 for report in $(SUMMARY_REPORTS); do \
	     verdict=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/'+'$$report'+'/report.json'))['verdict'])" 2>/dev/null); \
	     printf '%-32s %s\n' "signoff $$report" "$${verdict:-not run}"; \
	     [ "$$verdict" = "PASS" ] || failed=1; \
	 done; \
	 for name in $(OWN_CHECKS); do \
	     status=$$(cat $(CHECKS)/$$name.status 2>/dev/null); \
	     if [ "$$status" = "0" ]; then result=PASS; \
	     elif [ -n "$$status" ]; then result="FAIL (exit $$status)"; failed=1; \
	     else result="FAIL (not run)"; failed=1; fi; \
	     printf '%-32s %s\n' $$name "$$result"; \
	 done; \
	 exit $$failed

# ------------------------------------------------------------------------------
# Macro inputs
# ------------------------------------------------------------------------------
# Setup and hold at the macro inputs with the sign-off parasitics, in both
# modes at SS, TT and FF, with the SDC and with its macro check derate at 1.0.
MACRO_REPORTS  := $(CURDIR)/build/reports/macro_inputs
MACRO_PIN      ?= u_return_path.g_bank?0?.u_bank.u_macro/wen_in
MACRO_RUNS     := $(foreach m,$(MODES),$(foreach c,SS TT FF,$(MACRO_REPORTS)/$(m)_$(c).txt))

report-macro-inputs:
	$(call need,$(FINAL_ODB),final)
	$(call need,$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/FF.spef,signoff)
	rm -rf $(MACRO_REPORTS)
	$(MAKE) --no-print-directory -j3 $(MACRO_RUNS)
	cat $(MACRO_RUNS) | grep -E '^(with_sdc|check_1.0|#)'

$(MACRO_RUNS): $(MACRO_REPORTS)/%.txt:
	@mkdir -p $(MACRO_REPORTS)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc \
	REPORT_ODB=$(FINAL_ODB) REPORT_SPEF=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics/$$corner.spef \
	REPORT_PIN='$(MACRO_PIN)' REPORT_WORK=$(MACRO_REPORTS)/work REPORT_OUT=$@ \
	    $(ORFS) NUM_CORES=1 run RUN_LOG_NAME_STEM=macro_inputs_$* RUN_SCRIPT=$(CURDIR)/flow/report_macro_inputs.tcl \
	    > $(MACRO_REPORTS)/$*.log 2>&1 || { tail -n 5 $(MACRO_REPORTS)/$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include $(CURDIR)/flow/views.mk
include $(CURDIR)/eco/eco.mk
