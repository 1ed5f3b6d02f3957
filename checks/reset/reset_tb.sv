// ==============================================================================
// reset_tb.sv  Four-state reset check of dunedin_ime
// ==============================================================================

`timescale 1ps/1ps

`define FORCED(INDEX, SIGNAL) judge(INDEX, `"SIGNAL`", SIGNAL !== 1'b0, $sformatf("%b", SIGNAL), "not low in reset window");
`define KNOWN(INDEX, SIGNAL)  judge(INDEX, `"SIGNAL`", $isunknown(SIGNAL), $sformatf("%b", SIGNAL), "unknown after release");
`define DATA(INDEX, SIGNAL)   if ($isunknown(SIGNAL)) data_unknown[INDEX]++;

module dunedin_ime_reset_tb;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // 943 ps has no exact half, so the high phase is 1 ps shorter. cfg_clk
  // toggles on every core_clk rising edge in the same process, so both rise
  // in the same time step without a race.
  localparam int CORE_HIGH = 471;
  localparam int CORE_LOW  = 472;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    #(CORE_LOW);
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(CORE_HIGH) core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  // ----------------------------------------------------------------------------
  // Idle inputs
  // ----------------------------------------------------------------------------

  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  // The AXI response readies are held low, so a response register without
  // a reset keeps its unknown value instead of being cleared by the master.
  wire          ri_valid      = 1'b0;
  wire  [45:0]  ri_addr       = '0;
  wire  [63:0]  ri_version    = '0;
  wire          wq_valid      = 1'b0;
  wire          wq_last       = 1'b0;
  wire  [45:0]  wq_addr       = '0;
  wire  [63:0]  wq_version    = '0;
  wire  [255:0] wq_data       = '0;
  wire          rr_valid      = 1'b0;
  wire          rr_beat       = 1'b0;
  wire  [6:0]   rr_slot       = '0;
  wire  [255:0] rr_data       = '0;
  wire          cr_return     = 1'b0;
  wire  [11:0]  s_axi_awaddr  = '0;
  wire          s_axi_awvalid = 1'b0;
  wire  [31:0]  s_axi_wdata   = '0;
  wire  [3:0]   s_axi_wstrb   = '0;
  wire          s_axi_wvalid  = 1'b0;
  wire          s_axi_bready  = 1'b0;
  wire  [11:0]  s_axi_araddr  = '0;
  wire          s_axi_arvalid = 1'b0;
  wire          s_axi_rready  = 1'b0;
  wire          scan_en       = 1'b0;
  wire  [7:0]   scan_in       = '0;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  wire          ri_ready;
  wire  [6:0]   ri_slot;
  wire          pt_valid;
  wire          pt_beat;
  wire          pt_error;
  wire  [6:0]   pt_slot;
  wire  [255:0] pt_data;
  wire          wq_ready;
  wire          wq_done;
  wire          wo_valid;
  wire          wo_last;
  wire  [45:0]  wo_addr;
  wire  [255:0] wo_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  dunedin_ime dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ri_valid      (ri_valid),
    .ri_ready      (ri_ready),
    .ri_addr       (ri_addr),
    .ri_version    (ri_version),
    .ri_slot       (ri_slot),
    .pt_valid      (pt_valid),
    .pt_beat       (pt_beat),
    .pt_error      (pt_error),
    .pt_slot       (pt_slot),
    .pt_data       (pt_data),
    .wq_valid      (wq_valid),
    .wq_ready      (wq_ready),
    .wq_last       (wq_last),
    .wq_addr       (wq_addr),
    .wq_version    (wq_version),
    .wq_data       (wq_data),
    .wq_done       (wq_done),
    .rr_valid      (rr_valid),
    .rr_beat       (rr_beat),
    .rr_slot       (rr_slot),
    .rr_data       (rr_data),
    .cr_return     (cr_return),
    .wo_valid      (wo_valid),
    .wo_last       (wo_last),
    .wo_addr       (wo_addr),
    .wo_data       (wo_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  string sequence_name;
  int    core_low;
  int    cfg_low;
  int    after;
  int    core_release;
  int    cfg_release;
  int    last_cycle;

  initial begin
    if (!$value$plusargs("name=%s", sequence_name)) sequence_name = "together";
    if (!$value$plusargs("core_low=%d", core_low))  core_low = 16;
    if (!$value$plusargs("cfg_low=%d", cfg_low))    cfg_low = 8;
    if (!$value$plusargs("after=%d", after))        after = 400;

    // First core cycle out of each window, in core_clk cycles
    core_release = core_low;
    cfg_release  = 2 * cfg_low;
    last_cycle   = (core_release > cfg_release ? core_release : cfg_release) + after - 1;

    $display("sequence %s: core_rst_n low for %0d core_clk cycles, cfg_rst_n low for %0d cfg_clk cycles, %0d cycles checked after the later release",
             sequence_name, core_low, cfg_low, after);
  end

  // ----------------------------------------------------------------------------
  // Verdicts
  // ----------------------------------------------------------------------------

  localparam int CONTROLS = 15;
  localparam int DATAS    = 7;

  int    cycle = -1;
  int    failures = 0;
  int    control_failures [CONTROLS];
  string control_names [CONTROLS];
  int    data_unknown [DATAS];
  int    data_cycles = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // First failure of each output printed, later ones counted
  task automatic judge(input int index, input string name, input bit bad, input string value, input string what);
    if (bad) begin
      failures++;
      control_names[index] = name;
      if (control_failures[index] == 0) begin
        $display("FAIL  %s = %s at %0d ps, core cycle %0d (%0d after core release, %0d after cfg release), %s",
                 name, value, $time, cycle, cycle - core_release, cycle - cfg_release, what);
      end
      control_failures[index]++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Checks, mid-cycle after every core_clk rising edge
  // ----------------------------------------------------------------------------

  // Cycle 0 follows the first edge that samples the pins low, so it is the
  // first cycle of both windows.
  always @(negedge core_clk) begin
    if (cycle >= 0) begin
      if (cycle < core_release) begin
        `FORCED(0, ri_ready)
        `FORCED(1, wq_ready)
        `FORCED(2, pt_valid)
        `FORCED(3, wo_valid)
        `FORCED(4, wq_done)
      end
      else begin
        `KNOWN(0, ri_ready)
        `KNOWN(1, wq_ready)
        `KNOWN(2, pt_valid)
        `KNOWN(3, wo_valid)
        `KNOWN(4, wq_done)
        `KNOWN(5, pt_beat)
        `KNOWN(6, pt_error)
        `KNOWN(7, wo_last)
      end

      if (cycle < cfg_release) begin
        `FORCED(8,  s_axi_awready)
        `FORCED(9,  s_axi_wready)
        `FORCED(10, s_axi_bvalid)
        `FORCED(11, s_axi_arready)
        `FORCED(12, s_axi_rvalid)
      end
      else begin
        `KNOWN(8,  s_axi_awready)
        `KNOWN(9,  s_axi_wready)
        `KNOWN(10, s_axi_bvalid)
        `KNOWN(11, s_axi_arready)
        `KNOWN(12, s_axi_rvalid)
        `KNOWN(13, s_axi_bresp)
        `KNOWN(14, s_axi_rresp)
      end

      if (cycle >= core_release && cycle >= cfg_release) begin
        data_cycles++;
        `DATA(0, ri_slot)
        `DATA(1, pt_slot)
        `DATA(2, pt_data)
        `DATA(3, wo_addr)
        `DATA(4, wo_data)
        `DATA(5, s_axi_rdata)
        `DATA(6, scan_out)
      end
    end

    // Pins change mid-cycle, so each is sampled low on exactly its count of
    // rising edges of its own clock.
    if (cycle == core_low - 1) core_rst_n = 1'b1;
    if (cycle == 2 * cfg_low - 1) cfg_rst_n = 1'b1;

    if (cycle == last_cycle) begin
      finish_run();
    end
  end

  // ----------------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------------

  task automatic finish_run;
    string data_names [DATAS];

    data_names = '{"ri_slot", "pt_slot", "pt_data", "wo_addr", "wo_data", "s_axi_rdata", "scan_out"};
    for (int d = 0; d < DATAS; d++) begin
      if (data_unknown[d] != 0) begin
        $display("note  %s (data, not judged) unknown in %0d of %0d cycles after both releases",
                 data_names[d], data_unknown[d], data_cycles);
      end
    end

    $display("final ri_ready=%b wq_ready=%b pt_valid=%b pt_beat=%b pt_error=%b wo_valid=%b wo_last=%b wq_done=%b",
             ri_ready, wq_ready, pt_valid, pt_beat, pt_error, wo_valid, wo_last, wq_done);
    $display("final s_axi_awready=%b s_axi_wready=%b s_axi_bvalid=%b s_axi_bresp=%b s_axi_arready=%b s_axi_rvalid=%b s_axi_rresp=%b",
             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);

    for (int c = 0; c < CONTROLS; c++) begin
      if (control_failures[c] != 0) begin
        $display("FAIL  %s failed in %0d cycles", control_names[c], control_failures[c]);
      end
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS  %s", sequence_name);
    end
    else begin
      $display("RESET CHECK FAIL  %s  %0d failed checks", sequence_name, failures);
    end
    $finish;
  endtask

endmodule
