# ==============================================================================
# views.mk  Hand-off views of the final database
# ==============================================================================

VIEWS_DIR     ?= $(WORK)/views
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_ODB     ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_CHECK   ?= $(WORK)/views_check

VIEWS_STEM     := $(VIEWS_DIR)/dunedin_ime
VIEWS_PHYSICAL := $(addprefix $(VIEWS_STEM),.lef .v _physical.v _SS.spef _TT.spef _FF.spef)
VIEWS_MODELS   := $(addprefix $(VIEWS_STEM),_func_SS.lib _func_FF.lib)
VIEWS_MODES    := $(addprefix $(VIEWS_STEM),_func.sdc _shift.sdc)

VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(1) \
            $(ORFS) run RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(CURDIR)/flow/$(3)

.PHONY: views check-views check-views-self-test

views: $(VIEWS_PHYSICAL) $(VIEWS_MODELS) $(VIEWS_MODES) $(VIEWS_STEM).gds

# The final database is written by final_names.tcl in the recipe of the GDS.
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

$(VIEWS_STEM).gds: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

$(VIEWS_PHYSICAL) &: $(VIEWS_ODB) $(CURDIR)/flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_PHYSICAL)
	$(call VIEWS_RUN,,views,views.tcl)

$(VIEWS_STEM)_func_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_ODB) $(CURDIR)/flow/views_model.tcl $(CURDIR)/constraints/func.sdc
	rm -f $@
	$(call VIEWS_RUN,VIEWS_CORNER=$* VIEWS_SDC=$(CURDIR)/constraints/func.sdc,views_model_$*,views_model.tcl)

$(VIEWS_STEM)_%.sdc: $(CURDIR)/constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The checks read the views as they stand. The self-test must see the check
# fail on three broken copies.
check-views:
	FLOW_HOME=$(FLOW_HOME) checks/views/run.sh $(VIEWS_DIR) $(VIEWS_CHECK)

check-views-self-test:
	FLOW_HOME=$(FLOW_HOME) checks/views/run.sh --self-test $(VIEWS_DIR) $(VIEWS_CHECK)_self_test
