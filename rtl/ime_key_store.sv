// ============================================================================
// ime_key_store.sv             Eleven AES-128 round keys in flops
// ============================================================================

module ime_key_store (
  input  logic                clock,
  input  logic                reset,
  input  logic [127:0]        next_key,
  output logic [127:0]        round_key_zero,
  output logic [10:1][127:0]  round_keys
);

  logic [10:0][127:0] keys_q;

  // The store runs on its own gated clock, which is open only during reset
  // and for the eleven edges of a key expansion. Every edge shifts the keys
  // down by one and takes the new key at the top, so after the last edge key
  // i sits in entry i. No per-key enable is needed.
  always_ff @(posedge clock) begin
    if (reset) begin
      keys_q <= '0;
    end
    else begin
      keys_q <= {next_key, keys_q[10:1]};
    end
  end

  assign round_key_zero = keys_q[0];
  assign round_keys     = keys_q[10:1];

endmodule
