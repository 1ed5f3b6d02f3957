# ==============================================================================
# config.mk  ORFS design settings for dunedin_ime
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SETTINGS    := $(FLOW_DIR)/floorplan_settings.tcl

# Sizes shared with the Tcl scripts are evaluated from the settings file. ORFS
# expands every variable when it lists them, hence the guard on an empty call.
setting      = $(if $(1),$(shell echo 'source $(SETTINGS); set v [expr {$(1)}]; puts [expr {[string is double $$v] ? [format %.10g $$v] : $$v}]' | tclsh))

export PLATFORM        = asap7
export DESIGN_NAME     = dunedin_ime
export DESIGN_NICKNAME = dunedin_ime

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE        = $(FLOW_DIR)/implementation.sdc

# ------------------------------------------------------------------------------
# Libraries and macros
# ------------------------------------------------------------------------------

MACRO_NAMES            = fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS             = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 943

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

MACRO_HALO                 := $(call setting,$$macro_halo)
export DIE_AREA            := 0 0 $(call setting,$$die_width) $(call setting,$$die_height)
export CORE_AREA           := $(call setting,$$core_margin) $(call setting,$$core_margin) \
                              $(call setting,$$core_margin + $$core_width) $(call setting,$$core_margin + $$core_height)
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO)
export POST_TAPCELL_TCL     = $(FLOW_DIR)/clock_entry.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supplies.tcl

# Repair works from placement estimates, which read slews about 10% short of
# sign-off's extraction in run full-2 (354 ps found on a net repaired to 320).
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    := $(call setting,[lindex $$signal_layers end])

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
# Kept in their own file, so that a change there restarts the flow at the clock
# tree and not at synthesis.

include $(FLOW_DIR)/backend.mk
