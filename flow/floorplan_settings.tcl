# ==============================================================================
# floorplan_settings.tcl  Die size, macro plan and pin plan
# ==============================================================================

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
# The core holds the standard cells and the ten macros at the starting
# utilization, and is 1.5 times as tall as it is wide:
#
#   core_area   = (cell_area + macro_area) / utilization
#   core_width  = sqrt(core_area / aspect_ratio)
#   core_height = aspect_ratio * core_width
#
# cell_area is the synthesized standard-cell area with every flop counted at
# the area of its SDFH scan twin, because the swap happens after synthesis.
# Update it from the synthesis report (make size) when the netlist moves by
# more than the tolerance below. Placement may then add up to the growth
# allowance in repair buffers and sizing.

set cell_area               11676.4
set macro_area              [expr {8 * 8.36 * 33.60 + 2 * 33.25 * 46.80}]
set utilization             0.54
set utilization_tolerance   0.03
set utilization_growth      0.10
set aspect_ratio            1.5

set site_width              0.054
set row_height              0.270
set core_margin             1.080

set core_area               [expr {($cell_area + $macro_area) / $utilization}]
set core_width              [format %.3f [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]]
set core_height             [format %.3f [expr {$row_height * round($aspect_ratio * $core_width / $row_height)}]]
set die_width               [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height              [format %.3f [expr {$core_height + 2 * $core_margin}]]

# ------------------------------------------------------------------------------
# Strips and channels
# ------------------------------------------------------------------------------
# Widths in um, measured inside the core.

set north_strip             18.0
set east_strip              12.0
set macro_halo              2.0
set bank_channel            10.0
set bank_gap                1.08
set sram_channel            15.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Masters are found by name and each instance's index is the last number in
# its name. Keystream bank k sits in column k/2 (west to east), the even bank
# of each pair on top. Write buffer 0 is the west one, mirrored so that both
# face the channel between them.

set bank_master             fakeregfile_128x64
set bank_count              8
set bank_orientation        R0

set sram_master             fakeram7_64x256
set sram_count              2
set sram_orientations       {MY R0}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each edge lists its layers (alternated pin by pin) and its groups in order.
# A group gives the span it is spread over, as fractions of the edge length
# from its first end (north end of west and east, west end of north), and its
# ports, buses from the most significant bit down.

set pin_plan {
    west {
        layers {M4 M6}
        groups {
            {0.010 0.150 {ri_valid ri_ready ri_addr ri_version ri_slot}}
            {0.165 0.500 {pt_valid pt_beat pt_error pt_slot pt_data}}
            {0.515 0.990 {wq_valid wq_ready wq_last wq_addr wq_version wq_data wq_done}}
        }
    }
    east {
        layers {M4 M6}
        groups {
            {0.010 0.450 {rr_valid rr_beat rr_slot rr_data}}
            {0.470 0.470 {cr_return}}
            {0.490 0.990 {wo_valid wo_last wo_addr wo_data}}
        }
    }
    north {
        layers {M5 M7}
        groups {
            {0.030 0.460 {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb
                          s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready
                          s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp
                          s_axi_rvalid s_axi_rready}}
            {0.500 0.520 {core_clk cfg_clk}}
            {0.560 0.600 {core_rst_n cfg_rst_n}}
            {0.640 0.970 {scan_en scan_in scan_out}}
        }
    }
}

set clock_ports             {core_clk cfg_clk}
set scan_ports              {scan_en scan_in scan_out}

# ------------------------------------------------------------------------------
# Clock entry
# ------------------------------------------------------------------------------
# Root clock gates (driven straight from a clock port) are placed within this
# distance of the clock pins.

set clock_gate_reach        12.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers           {M1 M2 M3 M4 M5 M6 M7}
set supply_only_layers      {M8 M9}
