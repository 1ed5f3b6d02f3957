// ============================================================================
// ime_issue_queue.sv           Read lines waiting for the round units
// ============================================================================

module ime_issue_queue #(
  parameter int ROUND_UNITS = 4
) (
  input  logic          clock,
  input  logic          reset,

  input  logic          push,
  input  logic [6:0]    push_slot,
  input  logic [45:0]   push_address,
  input  logic [63:0]   push_version,
  input  logic          pop,

  output logic          waiting,
  output logic [6:0]    head_slot,
  output logic [45:0]   head_address,
  output logic [63:0]   head_version,
  output logic          deadline_ok,
  output logic          deadline_ok_after_grant
);

  // A read accepted while n read lines wait can have 8n + 8 blocks dispatched
  // up to its own last one: its line, the n lines, and one write line ahead of
  // each. With every unit busy on arrival, the last of them is dispatched at
  // most 50 cycles after the grant when 8n + 8 <= 5 * ROUND_UNITS, and its
  // keystream is written 11 cycles later, 2 cycles before a return 64 cycles
  // after issue. That gives 0, 1 and 2 lines at 3, 4 and 5 units.
  localparam int WAIT_LIMIT  = (5 * ROUND_UNITS - 8) / 8;
  localparam int DEPTH       = WAIT_LIMIT + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 7 + 46 + 64;

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries_q;
  logic [COUNT_WIDTH-1:0]            count_q;
  logic [COUNT_WIDTH-1:0]            remaining;
  logic [POINTER_WIDTH-1:0]          write_q;
  logic [POINTER_WIDTH-1:0]          read_q;
  logic [ENTRY_WIDTH-1:0]            new_entry;

  assign new_entry = {push_slot, push_address, push_version};
  assign remaining = count_q - COUNT_WIDTH'(pop);

  // --------------------------------------------------------------------------
  // Entries as a ring
  // --------------------------------------------------------------------------

  // A push writes at its own pointer, so the late dispatch decision that
  // pops the head never selects the data of an entry. A push into a full
  // ring only comes with a pop, and then overwrites the head as it leaves.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clock) begin
      if (push && write_q == POINTER_WIDTH'(i)) begin
        entries_q[i] <= new_entry;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count_q <= '0;
      write_q <= '0;
      read_q  <= '0;
    end
    else begin
      count_q <= remaining + COUNT_WIDTH'(push);
      if (push) begin
        write_q <= (write_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
    end
  end

  assign waiting                 = count_q != '0;
  assign {head_slot, head_address, head_version} = entries_q[read_q];
  assign deadline_ok             = remaining <= COUNT_WIDTH'(WAIT_LIMIT);
  assign deadline_ok_after_grant = ({1'b0, remaining} + 1'b1) <= (COUNT_WIDTH+1)'(WAIT_LIMIT);

endmodule
