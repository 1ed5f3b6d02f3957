# ==============================================================================
# eco.mk  Scripted ECO on the routed database
# ==============================================================================

# ORFS's routed and filled database is 5_3_fillcell.odb, which its own
# do-5_route only copies. The ECO reads that file and writes 5_route.odb in
# place of the copy, so the finishing stage takes the repaired database
# unchanged, and the ECO can be run again on the same input.

ECO_INPUTS := $(addprefix $(CURDIR)/flow/,eco.tcl eco_apply.tcl post_cts.sdc implementation.sdc) $(CURDIR)/constraints/func.sdc

.PHONY: eco

eco: $(RESULTS)/5_route.odb

$(STAMPS)/eco.sha: FORCE
	$(call stamp,$@,$(ECO_INPUTS))

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -f $@ $(RESULTS)/5_4_eco_swaps.txt
	$(call OPENROAD_RUN,5_4_eco,eco.tcl)
	$(call OPENROAD_RUN,5_5_eco_apply,eco_apply.tcl)
	$(ORFS) do-5_route.sdc
