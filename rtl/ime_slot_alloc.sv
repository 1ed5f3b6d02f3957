// ============================================================================
// ime_slot_alloc.sv            Keystream slot free vector and read grant
// ============================================================================

module ime_slot_alloc (
  input  logic        clock,
  input  logic        vector_clock,
  input  logic        reset,

  input  logic        request,
  input  logic        allowed,
  input  logic        deadline_ok,
  input  logic        deadline_ok_after_grant,

  input  logic [2:0]  release_valid,
  input  logic [2:0][6:0] release_slot,

  output logic        ready,
  output logic [6:0]  slot,
  output logic        grant,
  output logic        searching,
  output logic [7:0]  slots_used
);

  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = 32;

  // The offered slot (ri_slot) is held outside the free vector.
  logic [127:0]      free_q;
  logic              offer_valid_q;
  logic              ready_q;
  logic              take_q;
  logic              grant_q;
  logic [GROUPS-1:0] group_kept_q;
  logic [GROUPS-1:0] group_taken_q;
  logic [GROUPS-1:0] group_any;

  logic [127:0] first_onehot;
  logic [6:0]   first_index;
  logic         first_valid;
  logic         take;
  logic [127:0] released;
  logic         slot_next_valid;
  logic [1:0]   release_count;

  // --------------------------------------------------------------------------
  // Find first free slot
  // --------------------------------------------------------------------------

  // Four groups of 32 slots with registered group flags. Both outcomes of a
  // grant are registered and the registered grant picks one, which keeps the
  // late handshake out of the wide OR trees.
  assign group_any = take_q ? group_taken_q : group_kept_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [6:0]  nibble_any;
    logic [7:0]  nibble_below;
    logic [31:0] local_first;
    logic        lower_group_any;

    // Nibbles of four slots, so every prefix below is at most eight wide
    for (genvar n = 0; n < 8; n++) begin : g_nibble
      logic [3:0] bits;

      assign bits                  = free_q[GROUP_SIZE*g+4*n +: 4];
      assign local_first[4*n]      = bits[0];
      assign local_first[4*n+1]    = bits[1] & ~bits[0];
      assign local_first[4*n+2]    = bits[2] & ~|bits[1:0];
      assign local_first[4*n+3]    = bits[3] & ~|bits[2:0];

      if (n < 7) begin : g_any
        assign nibble_any[n] = |bits;
      end

      if (n == 0) begin : g_first_nibble
        assign nibble_below[n] = 1'b0;
      end
      else begin : g_later_nibble
        assign nibble_below[n] = |nibble_any[n-1:0];
      end
    end

    if (g == 0) begin : g_first
      assign lower_group_any = 1'b0;
    end
    else begin : g_later
      assign lower_group_any = |group_any[g-1:0];
    end

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_slot
      assign first_onehot[GROUP_SIZE*g+i] = local_first[i] & ~nibble_below[i/4] & ~lower_group_any;
    end
  end

  for (genvar n = 0; n < 7; n++) begin : g_encode
    logic [127:0] mask;

    for (genvar i = 0; i < 128; i++) begin : g_mask
      assign mask[i] = ((i >> n) & 1) == 1;
    end

    assign first_index[n] = |(first_onehot & mask);
  end

  assign first_valid = |group_any;

  // --------------------------------------------------------------------------
  // Grant and release
  // --------------------------------------------------------------------------

  // The port is masked in the first cycle of a reset window.
  assign ready = ready_q & ~reset;
  assign grant = request & ready;
  assign take  = grant | ~offer_valid_q;

  always_comb begin
    released = '0;
    for (int r = 0; r < 3; r++) begin
      released = released | ({127'b0, release_valid[r]} << release_slot[r]);
    end
  end

  assign searching       = ~offer_valid_q;
  assign slot_next_valid = grant ? first_valid : (offer_valid_q | first_valid);
  assign release_count   = 2'(release_valid[0]) + 2'(release_valid[1]) + 2'(release_valid[2]);

  // The vector clock runs for a grant (ri_valid), a search with no slot
  // offered, and a release. The vector holds in every other cycle anyway.
  always_ff @(posedge vector_clock) begin
    if (reset) begin
      free_q <= '1;
    end
    else begin
      free_q <= (free_q & ~({128{take}} & first_onehot)) | released;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      take_q        <= 1'b0;
      grant_q       <= 1'b0;
      group_kept_q  <= '1;
      group_taken_q <= '1;
      offer_valid_q <= 1'b0;
      slot          <= 7'd0;
      ready_q       <= 1'b0;
      slots_used    <= 8'd0;
    end
    else begin
      take_q        <= take;
      grant_q       <= grant;
      for (int g = 0; g < GROUPS; g++) begin
        group_kept_q[g]  <= |(free_q[GROUP_SIZE*g +: GROUP_SIZE] | released[GROUP_SIZE*g +: GROUP_SIZE]);
        group_taken_q[g] <= |((free_q[GROUP_SIZE*g +: GROUP_SIZE] & ~first_onehot[GROUP_SIZE*g +: GROUP_SIZE])
                              | released[GROUP_SIZE*g +: GROUP_SIZE]);
      end
      if (take) begin
        offer_valid_q <= first_valid;
        slot          <= first_index;
      end
      ready_q       <= allowed & slot_next_valid & (grant ? deadline_ok_after_grant : deadline_ok);
      slots_used    <= slots_used + 8'(grant_q) - 8'(release_count);
    end
  end

endmodule
