// ============================================================================
// ime_return_path.sv           Keystream banks and return decryption pipeline
// ============================================================================

module ime_return_path (
  input  logic          clock,
  input  logic          stage_clock,
  input  logic          reset,

  input  logic          rr_valid,
  input  logic          rr_beat,
  input  logic [6:0]    rr_slot,
  input  logic [255:0]  rr_data,

  output logic          lookup_valid,
  output logic [6:0]    lookup_slot,
  output logic          lookup_beat,
  input  logic          lookup_error,
  input  logic          lookup_release,

  input  logic          keystream_valid,
  input  logic [6:0]    keystream_slot,
  input  logic [1:0]    keystream_chunk,
  input  logic [127:0]  keystream_block,

  output logic          pt_valid,
  output logic          pt_beat,
  output logic          pt_error,
  output logic [6:0]    pt_slot,
  output logic [255:0]  pt_data,

  output logic          release_valid,
  output logic [6:0]    release_slot,
  output logic          busy
);

  // R0, free clock
  logic         r0_valid_q;
  logic         r0_beat_q;
  logic [6:0]   r0_slot_q;
  logic [255:0] r0_data_q;

  // R1
  logic         r1_valid_q;
  logic         r1_beat_q;
  logic [6:0]   r1_slot_q;
  logic [255:0] r1_data_q;
  logic         r1_error_q;
  logic         r1_release_q;

  // R2
  logic         r2_valid_q;
  logic         r2_beat_q;
  logic [6:0]   r2_slot_q;
  logic [255:0] r2_data_q;
  logic         r2_error_q;
  logic         r2_release_q;

  // R3
  logic r3_valid_q;
  logic r3_release_q;

  logic [7:0][63:0] bank_data;
  logic [255:0]     keystream;
  logic             r2_good;

  // --------------------------------------------------------------------------
  // R0, port register at the east edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      r0_valid_q <= 1'b0;
    end
    else begin
      r0_valid_q <= rr_valid;
    end
  end

  always_ff @(posedge clock) begin
    r0_beat_q <= rr_beat;
    r0_slot_q <= rr_slot;
    r0_data_q <= rr_data;
  end

  assign lookup_valid = r0_valid_q;
  assign lookup_slot  = r0_slot_q;
  assign lookup_beat  = r0_beat_q;

  // --------------------------------------------------------------------------
  // R1, bank address
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
      r3_valid_q <= 1'b0;
    end
    else begin
      r1_valid_q <= r0_valid_q;
      r2_valid_q <= r1_valid_q;
      r3_valid_q <= r2_valid_q;
    end
  end

  always_ff @(posedge stage_clock) begin
    r1_beat_q    <= r0_beat_q;
    r1_slot_q    <= r0_slot_q;
    r1_data_q    <= r0_data_q;
    r1_error_q   <= lookup_error;
    r1_release_q <= lookup_release;
  end

  // --------------------------------------------------------------------------
  // Keystream banks
  // --------------------------------------------------------------------------

  // Bank k holds line bytes 8k to 8k+7 of every slot. AES output byte j is
  // at bits [127-8j -: 8] of the block and goes to bus byte j of its chunk.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic [63:0] write_data;

    for (genvar m = 0; m < 8; m++) begin : g_byte
      assign write_data[8*m +: 8] = keystream_block[127-8*(8*(k%2)+m) -: 8];
    end

    ime_sram_1r1w_128x64 u_bank (
      .clock         (clock),
      .read_enable   (r1_valid_q & ~r1_error_q & (r1_beat_q == 1'(k / 4))),
      .read_address  (r1_slot_q),
      .read_data     (bank_data[k]),
      .write_enable  (keystream_valid & (keystream_chunk == 2'(k / 2))),
      .write_address (keystream_slot),
      .write_data    (write_data)
    );
  end

  // --------------------------------------------------------------------------
  // R2, keystream XOR
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clock) begin
    r2_beat_q    <= r1_beat_q;
    r2_slot_q    <= r1_slot_q;
    r2_data_q    <= r1_data_q;
    r2_error_q   <= r1_error_q;
    r2_release_q <= r1_release_q;
  end

  assign keystream = r2_beat_q ? bank_data[7:4] : bank_data[3:0];
  assign r2_good   = r2_valid_q & ~r2_error_q;

  // --------------------------------------------------------------------------
  // R3, output register at the west edge
  // --------------------------------------------------------------------------

  // Outputs are zero between beats and on error beats.
  always_ff @(posedge stage_clock) begin
    pt_beat      <= r2_valid_q & r2_beat_q;
    pt_error     <= r2_valid_q & r2_error_q;
    pt_slot      <= r2_valid_q ? r2_slot_q : 7'd0;
    pt_data      <= r2_good ? (keystream ^ r2_data_q) : 256'd0;
    r3_release_q <= r2_valid_q & r2_release_q;
  end

  // The port is masked in the first cycle of a reset window.
  assign pt_valid      = r3_valid_q & ~reset;
  assign release_valid = r3_release_q;
  assign release_slot  = pt_slot;
  assign busy          = r0_valid_q | r1_valid_q | r2_valid_q | r3_valid_q;

endmodule
