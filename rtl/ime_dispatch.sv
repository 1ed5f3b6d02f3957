// ============================================================================
// ime_dispatch.sv              Block arbiter between read and write lines
// ============================================================================

module ime_dispatch #(
  parameter int ROUND_UNITS = 4
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    hold,

  input  logic                    read_waiting,
  input  logic [6:0]              read_slot,
  input  logic [45:0]             read_address,
  input  logic [63:0]             read_version,

  input  logic                    write_waiting,
  input  logic [1:0]              write_entry,
  input  logic [45:0]             write_address,
  input  logic [63:0]             write_version,

  input  logic [127:0]            round_key_zero,
  input  logic [ROUND_UNITS-1:0]  unit_ready,
  output logic [ROUND_UNITS-1:0]  unit_load,
  output logic [127:0]            load_block,
  output logic [9:0]              load_tag,
  output logic                    read_done,
  output logic                    write_done
);

  logic [1:0] chunk_q;
  logic       source_q;
  logic       last_write_q;

  logic                   middle;
  logic                   source;
  logic                   available;
  logic                   fire;
  logic                   line_end;
  logic [45:0]            address;
  logic [63:0]            version;
  logic [6:0]             identifier;
  logic [ROUND_UNITS-1:0] unit_pick;

  // --------------------------------------------------------------------------
  // Line choice
  // --------------------------------------------------------------------------

  // A line keeps the arbiter until its four blocks are out. Between lines,
  // reads and writes take turns when both wait.
  assign middle    = chunk_q != 2'd0;
  assign source    = middle ? source_q : (write_waiting & (~read_waiting | ~last_write_q));
  assign available = source ? write_waiting : read_waiting;
  assign fire      = available & |unit_ready & ~hold;
  assign line_end  = fire & (chunk_q == 2'd3);

  assign read_done  = line_end & ~source;
  assign write_done = line_end & source;

  // --------------------------------------------------------------------------
  // Unit choice, lowest ready unit first
  // --------------------------------------------------------------------------

  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    if (u == 0) begin : g_first
      assign unit_pick[u] = fire & unit_ready[u];
    end
    else begin : g_later
      assign unit_pick[u] = fire & unit_ready[u] & ~|unit_ready[u-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Counter block and tag
  // --------------------------------------------------------------------------

  assign address    = source ? write_address : read_address;
  assign version    = source ? write_version : read_version;
  assign identifier = source ? {5'd0, write_entry} : read_slot;

  // The block is registered here, already XORed with round key 0, so the
  // unit sees its load from flops a cycle after the choice.
  always_ff @(posedge clock) begin
    if (reset) begin
      unit_load <= '0;
    end
    else begin
      unit_load <= unit_pick;
    end
  end

  always_ff @(posedge clock) begin
    if (fire) begin
      load_block <= {version, address, 16'h0000, chunk_q} ^ round_key_zero;
      load_tag   <= {source, identifier, chunk_q};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      chunk_q      <= 2'd0;
      source_q     <= 1'b0;
      last_write_q <= 1'b0;
    end
    else if (fire) begin
      chunk_q  <= chunk_q + 2'd1;
      source_q <= source;
      if (!middle) begin
        last_write_q <= source;
      end
    end
  end

endmodule
