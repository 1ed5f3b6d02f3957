# ==============================================================================
# bad_floorplan_settings.tcl  Floorplan settings that the check must refuse
# ==============================================================================

# The real settings, then four deliberate departures from the placed database:
# the starting utilization, the east write buffer's orientation, the order of
# the north edge and a signal layer above the limit.

source [file join [file dirname [info script]] .. .. flow floorplan_settings.tcl]

set utilization       0.70
set sram_orientations {MY MY}
set signal_layers     {M1 M2 M3 M4 M5 M6 M7 M8}

dict set pin_plan north groups {
    {0.500 0.520 {core_clk cfg_clk}}
    {0.030 0.460 {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb
                  s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready
                  s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp
                  s_axi_rvalid s_axi_rready}}
    {0.560 0.600 {core_rst_n cfg_rst_n}}
    {0.640 0.970 {scan_en scan_in scan_out}}
}
