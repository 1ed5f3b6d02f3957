# ==============================================================================
# func.sdc  Functional-mode constraints for dunedin_ime
# ==============================================================================

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period 943
set cfg_period  1886

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# cfg_clk is core_clk divided by two upstream, rising on every other core_clk
# edge. Paths between the two are ordinary single-cycle paths.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 57 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shifting off. Flop SI pins and the clock gates'
# test enables are then constant.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The keystream banks and write buffers have a typical view only, so their
# arcs carry 10% each way at every corner: clock-to-output 0.90 early and
# 1.10 late (-cell_delay), and the setup and hold times of every input 1.10
# (-cell_check: late for setup, early for hold; 55 ps each in place of 50).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {rr_* cr_* wo_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# core_clk: host side (read issue, write request, plaintext)
# ------------------------------------------------------------------------------

set host_inputs  [get_ports {ri_valid ri_addr[*] ri_version[*] wq_valid wq_last wq_addr[*] wq_version[*] wq_data[*]}]
set host_outputs [get_ports {ri_ready ri_slot[*] wq_ready wq_done}]
set plaintext    [get_ports {pt_valid pt_beat pt_error pt_slot[*] pt_data[*]}]

set_input_delay  {*}$core -max 380 $host_inputs
set_input_delay  {*}$core -min 0   $host_inputs
set_output_delay {*}$core -max 380 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs
set_output_delay {*}$core -max 420 $plaintext
set_output_delay {*}$core -min 0   $plaintext

# ------------------------------------------------------------------------------
# core_clk: DIMM side (read return, credits, write out)
# ------------------------------------------------------------------------------

set dimm_inputs  [get_ports {rr_valid rr_beat rr_slot[*] rr_data[*] cr_return}]
set dimm_outputs [get_ports {wo_valid wo_last wo_addr[*] wo_data[*]}]

set_input_delay  {*}$core -max 470 $dimm_inputs
set_input_delay  {*}$core -min 0   $dimm_inputs
set_output_delay {*}$core -max 470 $dimm_outputs
set_output_delay {*}$core -min 0   $dimm_outputs

# ------------------------------------------------------------------------------
# core_clk: reset and scan chains 1 to 7
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {core_rst_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay  {*}$core -min 0                           $core_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0                           $core_outputs

# ------------------------------------------------------------------------------
# cfg_clk: AXI4-Lite slave
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

set_input_delay  {*}$cfg -max 1000 $axi_inputs
set_input_delay  {*}$cfg -min 0    $axi_inputs
set_output_delay {*}$cfg -max 1000 $axi_outputs
set_output_delay {*}$cfg -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# cfg_clk: reset and scan chain 0
# ------------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_rst_n scan_in[0]}]
set cfg_outputs [get_ports {scan_out[0]}]

set_input_delay  {*}$cfg -max [expr {0.5 * $cfg_period}] $cfg_inputs
set_input_delay  {*}$cfg -min 0                          $cfg_inputs
set_output_delay {*}$cfg -max [expr {0.5 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg -min 0                          $cfg_outputs
