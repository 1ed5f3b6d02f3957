# ==============================================================================
# Makefile  Dunedin-IME implementation flow
# ==============================================================================

FLOW_HOME        ?= /opt/orfs/flow
WORK             ?= $(CURDIR)/build/flow
RTL_FILES        ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/rtl/*.v))
NUM_CORES        ?= 4
SETTINGS         ?= $(CURDIR)/flow/floorplan_settings.tcl

RESULTS          := $(WORK)/results/asap7/dunedin_ime/base
FLOORPLAN_INPUTS := $(addprefix $(CURDIR)/flow/,config.mk floorplan_settings.tcl plan.tcl pins.tcl \
                      macros.tcl clock_entry.tcl pdn.tcl scan_swap.tcl)
PLACE_INPUTS     := $(addprefix $(CURDIR)/flow/,scan_stitch.tcl supplies.tcl)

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

.PHONY: synth size floorplan place report-place ci ci-place check-floorplan test-check-floorplan early clean \
        model-tests signoff-function early-place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# ORFS tracks its own inputs but not its hook scripts, so a stage starts clean
# whenever one of its scripts or the constraints change.

$(RESULTS)/1_synth.odb: $(RTL_FILES) $(CURDIR)/constraints/func.sdc $(CURDIR)/flow/implementation.sdc $(CURDIR)/flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) place

# Reports and checks take the databases as they stand, so that a change in
# rtl/ does not rebuild the flow underneath them.
need = @test -f $(1) || { echo "$(1) is missing: run make $(2) first"; exit 1; }

size:
	$(call need,$(RESULTS)/1_synth.odb,synth)
	$(call OPENROAD_RUN,size,report_size.tcl)

report-place:
	$(call need,$(RESULTS)/3_place.odb,place)
	$(call OPENROAD_RUN,report_place,report_place.tcl)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

ci: model-tests signoff-function ci-place test-check-floorplan early-place

model-tests:
	python3 -m unittest discover -s tests -t .

signoff-function:
	signoff run signoff/dunedin_ime.toml --only lock,design,bench,mutants,coverage \
	    --out $(CURDIR)/build/signoff/function

# CI stops at global placement, so the early check reads that database.
early-place: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dunedin_ime.toml --early $(RESULTS)/3_3_place_gp.odb

ci-place: $(RESULTS)/3_3_place_gp.odb
	CHECK_MODE=func  $(call OPENROAD_RUN,ci_place_func,ci_checks.tcl)
	CHECK_MODE=shift $(call OPENROAD_RUN,ci_place_shift,ci_checks.tcl)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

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
