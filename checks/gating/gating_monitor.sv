// ============================================================================
// gating_monitor.sv            Clock-gating rule monitor of dunedin_ime
// ============================================================================

`timescale 1ns/1ps

module gating_monitor (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        scan_en,

  input logic        ri_valid,
  input logic        ri_ready,
  input logic [6:0]  ri_slot,

  input logic        wq_valid,
  input logic        wq_ready,
  input logic        wq_last,
  input logic        wq_done,

  input logic        rr_valid,
  input logic        rr_beat,
  input logic [6:0]  rr_slot,

  input logic        cr_return,

  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,

  input logic [6:0]  gate_enable,
  input logic [6:0]  gate_clock
);

  // --------------------------------------------------------------------------
  // Rule parameters
  // --------------------------------------------------------------------------

  localparam int          GATES     = 7;
  localparam int          SLOTS     = 128;
  localparam int          QUIET     = 100;
  localparam int          REPORTED  = 10;
  localparam logic [11:0] A_COMMAND = 12'h008;

  localparam string GATE_NAMES [GATES] = '{
    "u_unit_gate", "u_key_gate", "u_queue_gate", "u_ingress_gate",
    "u_buffer_gate", "u_return_gate", "u_slot_gate"
  };

  // --------------------------------------------------------------------------
  // Port history
  // --------------------------------------------------------------------------

  longint              cycle           = 0;
  bit                  core_reset_seen = 0;
  bit                  cfg_reset_seen  = 0;
  bit                  core_pin_q      = 0;
  bit                  credit_q        = 0;
  bit                  cfg_low         = 0;
  longint              quiet_cycles    = 0;
  longint              command_age     = 0;
  int                  lines_open      = 0;
  bit [SLOTS-1:0]      allocated       = '0;
  bit [SLOTS-1:0][1:0] returned        = '0;

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  bit                  judged_q        = 0;
  longint              judged_cycle    = 0;
  real                 judged_time     = 0.0;
  bit [GATES-1:0]      risen           = '0;
  longint              judged          = 0;
  longint              violations      = 0;
  int                  gate_violations [GATES];
  real                 span_start      [$];
  real                 span_end        [$];
  longint              span_cycles     [$];
  string               test_name       = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    foreach (gate_violations[g])
      gate_violations[g] = 0;
  end

  function automatic void violation(input string reason);
    violations++;
    if (violations <= REPORTED)
      $display("GATING VIOLATION cycle %0d (%0.3f ns): %s", judged_cycle, judged_time, reason);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle sampling
  // --------------------------------------------------------------------------

  // Every signal is read as it was sampled by this edge. cfg_clk rises on
  // every second core_clk edge, so a cfg edge is known from the cfg_clk level
  // seen at the previous falling edge, which avoids a race between the clocks.
  always @(posedge core_clk) begin
    bit command;
    bit idle;
    bit in_reset;

    judged_cycle = cycle;
    judged_time  = $realtime;
    command = cfg_low && s_axi_awvalid && s_axi_awready && s_axi_wvalid
              && s_axi_awaddr == A_COMMAND && s_axi_wstrb[0] && s_axi_wdata[1:0] != 2'b00;

    if (!core_rst_n || ri_valid || wq_valid || rr_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    command_age = command ? 0 : command_age + 1;

    // Judge on the state left by the earlier cycles, before this cycle's
    // grants, beats and wq_done pulse are counted.
    idle = core_reset_seen && cfg_reset_seen && !scan_en
           && quiet_cycles > QUIET
           && !cr_return && !credit_q
           && command_age > QUIET
           && lines_open == 0
           && $countones(allocated) < SLOTS;

    if (idle) begin
      judged++;
      for (int g = 0; g < GATES; g++)
        if (gate_enable[g]) begin
          gate_violations[g]++;
          violation($sformatf("%s enable high in an idle cycle", GATE_NAMES[g]));
        end
      if (judged_q) begin
        span_end[$] = $realtime;
        span_cycles[$]++;
      end
      else begin
        span_start.push_back($realtime);
        span_end.push_back($realtime);
        span_cycles.push_back(1);
      end
    end
    judged_q = idle;

    // A core reset drops every slot and every line, and inputs count again
    // only from the cycle after the one that first samples the pin high.
    in_reset = !core_rst_n || !core_pin_q;
    if (!core_rst_n)
      core_reset_seen = 1;
    if (!cfg_rst_n)
      cfg_reset_seen = 1;

    if (in_reset) begin
      lines_open = 0;
      allocated  = '0;
      returned   = '0;
    end
    else begin
      // A slot is counted free once both beats are recorded. After early
      // beats the release waits for the last chunk write, which is within
      // 64 cycles of the grant and so before any judged cycle. Software
      // releases are not followed, so a released slot counts until it is
      // granted again, which can only leave cycles unjudged.
      if (rr_valid && allocated[rr_slot]) begin
        returned[rr_slot][rr_beat] = 1'b1;
        if (&returned[rr_slot])
          allocated[rr_slot] = 1'b0;
      end
      if (ri_valid && ri_ready) begin
        allocated[ri_slot] = 1'b1;
        returned[ri_slot]  = 2'b00;
      end
      if (wq_valid && wq_ready && !wq_last)
        lines_open++;
      if (wq_done && lines_open > 0)
        lines_open--;
    end

    core_pin_q = core_rst_n;
    credit_q   = cr_return;
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Gated clock edges
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GATES; g++) begin : edges
    always @(posedge gate_clock[g])
      risen[g] = 1'b1;
  end

  // A gated clock can only rise with core_clk, so every rise at the edge that
  // closed the judged cycle has been seen by the next falling edge.
  always @(negedge core_clk) begin
    if (judged_q)
      for (int g = 0; g < GATES; g++)
        if (risen[g]) begin
          gate_violations[g]++;
          violation($sformatf("%s gated clock rose at the end of an idle cycle", GATE_NAMES[g]));
        end
    risen   = '0;
    cfg_low = !cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  final begin
    string gates = "";
    foreach (span_cycles[s])
      $display("GATING SPAN %0.3f %0.3f %0d", span_start[s], span_end[s], span_cycles[s]);
    for (int g = 0; g < GATES; g++)
      if (gate_violations[g] != 0)
        gates = {gates, $sformatf(" %s (%0d)", GATE_NAMES[g], gate_violations[g])};
    if (violations != 0)
      $display("GATING FAIL test=%s: %0d cycles judged, %0d violations:%s",
               test_name, judged, violations, gates);
    else if (judged == 0 && test_name == "workload")
      $display("GATING FAIL test=%s: 0 cycles judged", test_name);
    else
      $display("GATING PASS test=%s: %0d cycles judged in %0d spans", test_name, judged, span_cycles.size());
  end

endmodule

// Attached inside the design, so the gate pins are seen by their instance
// names and every port by its own name.
bind dunedin_ime gating_monitor u_gating_monitor (
  .*,
  .gate_enable ({u_slot_gate.enable, u_return_gate.enable, u_buffer_gate.enable,
                 u_ingress_gate.enable, u_queue_gate.enable, u_key_gate.enable,
                 u_unit_gate.enable}),
  .gate_clock  ({u_slot_gate.gated_clock, u_return_gate.gated_clock, u_buffer_gate.gated_clock,
                 u_ingress_gate.gated_clock, u_queue_gate.gated_clock, u_key_gate.gated_clock,
                 u_unit_gate.gated_clock})
);
