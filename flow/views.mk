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
VIEWS_CORNERS  := SS TT FF
VIEWS_MODELS   := $(addprefix $(VIEWS_STEM),_func_SS.lib _func_SS_min.lib _func_FF.lib _func_FF_min.lib)
VIEWS_MODES    := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(mode)_$(corner).sdc))

VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_FLOW=$(CURDIR)/flow $(1) \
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

# Each model comes with its minimum view, in which every output has its
# earliest clock-to-output in place of the latest.
define view_model
$(VIEWS_STEM)_func_$(1).lib $(VIEWS_STEM)_func_$(1)_min.lib &: $(VIEWS_STEM)_$(1).spef $(VIEWS_ODB) \
        $(CURDIR)/flow/views_model.tcl $(CURDIR)/flow/views_min_model.py $(CURDIR)/flow/icg_liberty.sh $(CURDIR)/constraints/func.sdc
	rm -f $(VIEWS_STEM)_func_$(1).lib $(VIEWS_STEM)_func_$(1)_min.lib $(VIEWS_STEM)_func_$(1)_c2o.txt
	$$(call VIEWS_RUN,VIEWS_CORNER=$(1) VIEWS_SDC=$(CURDIR)/constraints/func.sdc,views_model_$(1),views_model.tcl)
	python3 $(CURDIR)/flow/views_min_model.py $(VIEWS_STEM)_func_$(1).lib $(VIEWS_STEM)_func_$(1)_c2o.txt \
	    $(VIEWS_STEM)_func_$(1)_min.lib
endef
$(foreach corner,SS FF,$(eval $(call view_model,$(corner))))

# Each mode's SDC is written for each corner from the final database, with
# the port budgets that constraints/ places through the sign-off command's
# helper resolved to numbers, so that it reads without the helper.
define view_sdc
$(VIEWS_STEM)_$(1)_$(2).sdc: $(VIEWS_STEM)_$(2).spef $(VIEWS_ODB) $(CURDIR)/flow/views_sdc.tcl $(CURDIR)/flow/icg_liberty.sh $(CURDIR)/constraints/$(1).sdc
	rm -f $$@
	$$(call VIEWS_RUN,VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_SDC=$(CURDIR)/constraints/$(1).sdc,views_sdc_$(1)_$(2),views_sdc.tcl)
	test -s $$@
endef
$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# The checks read the views as they stand, and time the sign-off SDC on the
# final database to compare the mode SDC views with. The self-test must see
# the check fail on six broken copies, each for its own reason.
check-views:
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) checks/views/run.sh $(VIEWS_DIR) $(VIEWS_CHECK)

check-views-self-test:
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) checks/views/run.sh --self-test $(VIEWS_DIR) $(VIEWS_CHECK)_self_test
