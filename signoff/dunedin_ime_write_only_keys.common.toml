# =============================================================================
# dunedin_ime_write_only_keys.common.toml  Settings of both ECO power windows
# =============================================================================

design = "eco/design.json"

# cfg_clk is core_clk divided by two upstream, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/dunedin_ime/write_only_keys/1_2_yosys.v"
odb   = "build/flow/results/asap7/dunedin_ime/write_only_keys/6_final.odb"
gds   = "build/flow/results/asap7/dunedin_ime/write_only_keys/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen release 1.0.1 database
# -----------------------------------------------------------------------------
# The change is metal-only, so cells and their places are kept along with the
# ports, pins and the clock tree. The rerouted nets use M1 to M7 (vias to the
# pins on M1, wires on M2 to M7), since the key nets run from the csr region
# to the key expansion. M8 and M9 carry only the supply grid and are held.

[frozen]
start  = "build/flow/results/asap7/dunedin_ime/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "placement"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "release 1.1 changes only the read data of KEY0 to KEY3, by rewiring to existing tie cells"

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# Rewiring to existing tie cells adds no cell.
[[goal]]
figure = "cells_added"
max    = 0

# Every cell that loses a key input keeps its other loads.
[[goal]]
figure = "cells_removed"
max    = 0

# No cell is resized, since a Vt or size swap would not be metal-only.
[[goal]]
figure = "cells_resized"
max    = 0

# No cell is moved.
[[goal]]
figure = "cells_moved"
max    = 0

# 131 nets are rewired (125 inverter outputs, 3 key register outputs, 3 tie
# nets). The detailed router moved 69 neighbours as well in the development
# run at 8 threads, and the stage runs at 12.
[[goal]]
figure = "nets_rerouted"
max    = 260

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
