// ============================================================================
// ime_write_buffer.sv          64-line ciphertext buffer drained against credits
// ============================================================================

module ime_write_buffer (
  input  logic              clock,
  input  logic              control_clock,
  input  logic              reset,

  input  logic              cr_return,

  input  logic [1:0]        store_valid,
  input  logic [5:0]        store_line,
  input  logic [1:0][255:0] store_data,
  input  logic              store_done,
  input  logic [45:0]       store_address,

  output logic [6:0]        lines,
  output logic [6:0]        credits,
  output logic              credit_return,
  output logic              credit_overflow,
  output logic              busy,

  output logic              wo_valid,
  output logic              wo_last,
  output logic [45:0]       wo_addr,
  output logic [255:0]      wo_data,
  output logic              wq_done
);

  localparam logic [6:0] CREDIT_MAX = 7'd64;

  logic [63:0]       stored_q;
  logic [63:0][45:0] address_q;
  logic [5:0]        head_q;
  logic              read_q;
  logic [63:0]       read_select_q;
  logic [255:0]      hold_q;
  logic              wo_valid_q;
  logic              wq_done_q;

  logic              drain;
  logic              credit_taken;
  logic [6:0]        lines_next;
  logic [6:0]        credits_next;
  logic              waiting_q;
  logic              second_beat;
  logic [1:0][255:0] read_data;
  logic [63:0]       stored_set;
  logic [63:0]       stored_clear;
  logic [45:0]       read_address;

  // --------------------------------------------------------------------------
  // Credit return register, free clock
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= cr_return;
    end
  end

  // --------------------------------------------------------------------------
  // Beat stores
  // --------------------------------------------------------------------------

  // Stores take priority. A drain reads both SRAMs in one cycle, so it waits
  // for a cycle in which neither is written, and never follows itself
  // directly because a line takes two cycles on wo_.
  assign drain       = stored_q[head_q] & (credits != 7'd0) & ~|store_valid & ~read_q;
  assign second_beat = wo_valid_q & ~wo_last;

  for (genvar b = 0; b < 2; b++) begin : g_sram
    ime_sram_1rw_64x256 u_sram (
      .clock      (clock),
      .enable     (store_valid[b] | drain),
      .write      (store_valid[b]),
      .address    (store_valid[b] ? store_line : head_q),
      .write_data (store_data[b]),
      .read_data  (read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Line order, counts and credits
  // --------------------------------------------------------------------------

  assign stored_set      = {63'b0, store_done} << store_line;
  assign stored_clear    = {63'b0, drain} << head_q;
  assign credit_overflow = credit_return & (credits == CREDIT_MAX) & ~drain;
  assign credit_taken    = credit_return & ~credit_overflow;
  assign lines_next      = lines + 7'(store_done) - 7'(drain);
  assign credits_next    = credits + 7'(credit_taken) - 7'(drain);

  // waiting_q equals lines and credits both nonzero. It is kept as a register
  // of its own because the root gate of this clock sees its edge about 340 ps
  // early, and the compare of the counts did not reach its enable in time.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      stored_q  <= '0;
      head_q    <= 6'd0;
      lines     <= 7'd0;
      credits   <= 7'd0;
      waiting_q <= 1'b0;
      read_q    <= 1'b0;
    end
    else begin
      stored_q  <= (stored_q & ~stored_clear) | stored_set;
      head_q    <= head_q + 6'(drain);
      lines     <= lines_next;
      credits   <= credits_next;
      waiting_q <= (lines_next != 7'd0) & (credits_next != 7'd0);
      read_q    <= drain;
    end
  end

  always_ff @(posedge control_clock) begin
    if (store_done) begin
      address_q[store_line] <= store_address;
    end
    if (drain) begin
      read_select_q <= stored_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Write out
  // --------------------------------------------------------------------------

  // The line address is read through a one-hot select, which keeps the
  // select fanout off the 64-way multiplexer.
  always_comb begin
    read_address = '0;
    for (int i = 0; i < 64; i++) begin
      read_address = read_address | ({46{read_select_q[i]}} & address_q[i]);
    end
  end

  // Beat 1 waits in a hold register while beat 0 is on wo_. The outputs are
  // zero between lines.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      wo_valid_q <= 1'b0;
      wo_last    <= 1'b0;
      wq_done_q  <= 1'b0;
    end
    else begin
      wo_valid_q <= read_q | second_beat;
      wo_last    <= second_beat;
      wq_done_q  <= second_beat;
    end
  end

  always_ff @(posedge control_clock) begin
    if (read_q) begin
      wo_data <= read_data[0];
      wo_addr <= read_address;
      hold_q  <= read_data[1];
    end
    else if (second_beat) begin
      wo_data <= hold_q;
    end
    else begin
      wo_data <= 256'd0;
      wo_addr <= 46'd0;
    end
  end

  // Ports are masked in the first cycle of a reset window.
  assign wo_valid = wo_valid_q & ~reset;
  assign wq_done  = wq_done_q & ~reset;
  assign busy     = waiting_q | read_q | wo_valid_q;

endmodule
