// ============================================================================
// ime_core_control.sv          Core-side commands, key state and counters
// ============================================================================

module ime_core_control (
  input  logic        clock,
  input  logic        reset,

  input  logic        command_request,
  input  logic        command_load,
  input  logic [6:0]  command_slot,
  output logic        command_ack,
  output logic        command_refused,

  input  logic        enable,
  input  logic        ri_ready,
  input  logic        wq_ready,
  input  logic        rr_valid,
  input  logic        read_waiting,
  input  logic        write_waiting,
  input  logic        units_busy,
  input  logic        return_busy,
  input  logic        staging,

  output logic        load_start,
  input  logic        expand_done,
  output logic        key_valid,

  output logic        release_valid,
  output logic [6:0]  release_slot,

  input  logic        error_beat,
  input  logic        error_clear,
  output logic [15:0] error_count,

  input  logic        overflow_event,
  output logic        overflow_seen,

  output logic        idle
);

  logic       new_command;
  logic       engine_empty;
  logic       load_allowed;
  logic       release_allowed;
  logic       release_start;
  logic [1:0] overflow_q;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // The request and the ack are levels (four-phase), so a reset of either
  // side alone leaves the other in a defined state.
  assign new_command     = command_request & ~command_ack;
  assign engine_empty    = ~read_waiting & ~write_waiting & ~units_busy;
  assign load_allowed    = ~enable & ~ri_ready & ~wq_ready & engine_empty;
  assign release_allowed = ~enable & ~ri_ready & engine_empty & ~return_busy & ~staging & ~rr_valid;
  assign load_start      = ~reset & new_command & command_load & load_allowed;
  assign release_start   = new_command & ~command_load & release_allowed;

  always_ff @(posedge clock) begin
    if (reset) begin
      command_ack     <= 1'b0;
      command_refused <= 1'b0;
      release_valid   <= 1'b0;
    end
    else begin
      command_ack     <= command_request;
      release_valid   <= release_start;
      if (new_command) begin
        command_refused <= command_load ? ~load_allowed : ~release_allowed;
      end
    end
  end

  always_ff @(posedge clock) begin
    release_slot <= command_slot;
  end

  // --------------------------------------------------------------------------
  // Key state
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset || load_start) begin
      key_valid <= 1'b0;
    end
    else if (expand_done) begin
      key_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Error count, saturating
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset || error_clear) begin
      error_count <= 16'd0;
    end
    else if (error_beat && error_count != 16'hffff) begin
      error_count <= error_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Events for the configuration side
  // --------------------------------------------------------------------------

  // A credit overflow is held for two cycles so that cfg_clk samples it.
  always_ff @(posedge clock) begin
    if (reset) begin
      overflow_q <= 2'b00;
    end
    else begin
      overflow_q <= {overflow_q[0], overflow_event};
    end
  end

  assign overflow_seen = |overflow_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b1;
    end
    else begin
      idle <= engine_empty & ~return_busy & ~staging;
    end
  end

endmodule
