# ==============================================================================
# backend.mk  ORFS settings from the clock tree on, included by config.mk
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export IME_SDC                = $(FLOW_DIR)/post_cts.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 5
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/supply_rc.tcl
