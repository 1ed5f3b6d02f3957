// ============================================================================
// ime_round_unit.sv            One AES-128 round per cycle
// ============================================================================

module ime_round_unit #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  load,
  input  logic [127:0]          load_block,
  input  logic [TAG_WIDTH-1:0]  load_tag,
  input  logic [10:1][127:0]    round_keys,

  output logic                  ready,
  output logic                  busy,
  output logic                  result_valid,
  output logic [127:0]          result,
  output logic [TAG_WIDTH-1:0]  result_tag
);

  // Bit r of round_q is set while round r is computed.
  logic [10:1]          round_q;
  logic [127:0]         state_q;
  logic [127:0]         key_q;
  logic [TAG_WIDTH-1:0] tag_q;

  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_key;

  // --------------------------------------------------------------------------
  // SubBytes and ShiftRows
  // --------------------------------------------------------------------------

  // Byte j of the state sits at bits [127-8j -: 8], so row r of column c is
  // byte r+4c. ShiftRows moves row r left by r columns.
  for (genvar j = 0; j < 16; j++) begin : g_sub
    localparam int ROW    = j % 4;
    localparam int COLUMN = j / 4;
    localparam int SOURCE = ROW + 4 * ((COLUMN + ROW) % 4);

    ime_sbox u_sbox (
      .data_in  (state_q[127-8*SOURCE -: 8]),
      .data_out (shifted[127-8*j -: 8])
    );
  end

  // --------------------------------------------------------------------------
  // MixColumns
  // --------------------------------------------------------------------------

  function automatic logic [7:0] double_byte(input logic [7:0] value);
    double_byte = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[127-32*c -: 8];
    assign a1 = shifted[119-32*c -: 8];
    assign a2 = shifted[111-32*c -: 8];
    assign a3 = shifted[103-32*c -: 8];

    // Round key folded in, with the XORs paired for depth
    assign mixed[127-32*c -: 8] = (double_byte(a0) ^ double_byte(a1)) ^ (a1 ^ a2) ^ (a3 ^ key_q[127-32*c -: 8]);
    assign mixed[119-32*c -: 8] = (double_byte(a1) ^ double_byte(a2)) ^ (a2 ^ a3) ^ (a0 ^ key_q[119-32*c -: 8]);
    assign mixed[111-32*c -: 8] = (double_byte(a2) ^ double_byte(a3)) ^ (a3 ^ a0) ^ (a1 ^ key_q[111-32*c -: 8]);
    assign mixed[103-32*c -: 8] = (double_byte(a3) ^ double_byte(a0)) ^ (a0 ^ a1) ^ (a2 ^ key_q[103-32*c -: 8]);
  end

  // --------------------------------------------------------------------------
  // Round key select
  // --------------------------------------------------------------------------

  // The next round key is registered a cycle ahead, beside the S-boxes.
  // Round key 1 is taken whenever the unit is idle or in round 10, which
  // keeps the load off this select.
  always_comb begin
    next_key = {128{round_q[10] | ~|round_q}} & round_keys[1];
    for (int r = 1; r <= 9; r++) begin
      next_key = next_key | ({128{round_q[r]}} & round_keys[r+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      round_q      <= '0;
      result_valid <= 1'b0;
    end
    else begin
      round_q      <= load ? 10'b1 : {round_q[9:1], 1'b0};
      result_valid <= round_q[10];
    end
  end

  always_ff @(posedge clock) begin
    state_q <= load ? load_block : mixed;
    key_q   <= next_key;
  end

  always_ff @(posedge clock) begin
    if (load) begin
      tag_q <= load_tag;
    end
  end

  always_ff @(posedge clock) begin
    if (round_q[10]) begin
      result     <= shifted ^ key_q;
      result_tag <= tag_q;
    end
  end

  // Dispatch decides a cycle ahead of the load, so a unit is ready in its
  // round 9, or when idle or in round 10 and not being loaded now.
  assign ready = round_q[9] | (~|round_q[9:1] & ~load);
  assign busy  = |round_q | result_valid | load;

endmodule
