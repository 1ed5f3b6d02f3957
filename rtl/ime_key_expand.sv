// ============================================================================
// ime_key_expand.sv            AES-128 key schedule, one key a cycle
// ============================================================================

module ime_key_expand (
  input  logic          clock,
  input  logic          reset,
  input  logic          start,
  input  logic [127:0]  key,
  input  logic [127:0]  last_key,
  output logic [127:0]  next_key,
  output logic          expanding,
  output logic          done
);

  // Round constant of the key being made, zero when idle
  logic [7:0]  rcon_q;
  logic [31:0] substituted;
  logic [31:0] temp;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  // --------------------------------------------------------------------------
  // SubWord(RotWord(w3))
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_sub
    ime_sbox u_sbox (
      .data_in  (last_key[31-8*((b+1)%4) -: 8]),
      .data_out (substituted[31-8*b -: 8])
    );
  end

  // --------------------------------------------------------------------------
  // Next round key
  // --------------------------------------------------------------------------

  // The XORs of the old words run beside the S-boxes, so only one XOR
  // follows them.
  assign temp  = substituted ^ {rcon_q, 24'h000000};
  assign word0 = last_key[127:96] ^ temp;
  assign word1 = (last_key[127:96] ^ last_key[95:64]) ^ temp;
  assign word2 = (last_key[127:96] ^ last_key[95:64] ^ last_key[63:32]) ^ temp;
  assign word3 = (last_key[127:96] ^ last_key[95:64] ^ last_key[63:32] ^ last_key[31:0]) ^ temp;

  assign next_key  = start ? key : {word0, word1, word2, word3};
  assign expanding = |rcon_q;
  assign done      = rcon_q == 8'h36;

  always_ff @(posedge clock) begin
    if (reset) begin
      rcon_q <= 8'h00;
    end
    else if (start) begin
      rcon_q <= 8'h01;
    end
    else if (done) begin
      rcon_q <= 8'h00;
    end
    else begin
      rcon_q <= {rcon_q[6:0], 1'b0} ^ (rcon_q[7] ? 8'h1b : 8'h00);
    end
  end

endmodule
