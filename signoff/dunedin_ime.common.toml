# =============================================================================
# dunedin_ime.common.toml      Sign-off settings shared by both power windows
# =============================================================================

design  = "design.json"

# cfg_clk is core_clk divided by two upstream, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/dunedin_ime/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dunedin_ime/base/6_final.odb"
gds   = "build/flow/results/asap7/dunedin_ime/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chains are stitched by placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0 (Dunedin-IME Interface, Section 2.6)"
