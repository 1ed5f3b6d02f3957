// ============================================================================
// ime_write_ingress.sv         Write beats, staging entries, line allocation
// ============================================================================

module ime_write_ingress (
  input  logic                clock,
  input  logic                stage_clock,
  input  logic                reset,
  input  logic                allowed,

  input  logic                wq_valid,
  input  logic                wq_last,
  input  logic [45:0]         wq_addr,
  input  logic [63:0]         wq_version,
  input  logic [255:0]        wq_data,
  output logic                wq_ready,

  output logic                write_waiting,
  output logic [1:0]          dispatch_entry,
  output logic [45:0]         dispatch_address,
  output logic [63:0]         dispatch_version,
  input  logic                dispatch_done,

  input  logic                keystream_valid,
  input  logic [1:0]          keystream_entry,
  input  logic [1:0]          keystream_chunk,
  input  logic [127:0]        keystream_block,

  input  logic [6:0]          buffer_lines,
  output logic [1:0]          store_valid,
  output logic [5:0]          store_line,
  output logic [1:0][255:0]   store_data,
  output logic                store_done,
  output logic [45:0]         store_address,

  output logic                staging,
  output logic                stage_open
);

  localparam int ENTRIES = 4;

  // --------------------------------------------------------------------------
  // Staging entries
  // --------------------------------------------------------------------------

  // Plaintext and keystream are both XORed into the entry, so either may
  // arrive first. A quarter of the data is kept only once something of its
  // chunk has arrived, which clears it for the new line without a reset.
  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0][5:0]   line_q;
  logic [ENTRIES-1:0][45:0]  address_q;
  logic [ENTRIES-1:0][63:0]  version_q;
  logic [ENTRIES-1:0][511:0] data_q;
  logic [ENTRIES-1:0][1:0]   plain_q;
  logic [ENTRIES-1:0][3:0]   key_q;
  logic [ENTRIES-1:0]        allocate_here_q;
  logic [ENTRIES-1:0]        second_here_q;
  logic [255:0]              plain_in_q;
  logic [ENTRIES-1:0][1:0]   sent_q;

  logic [1:0] allocate_q;
  logic [1:0] current_q;
  logic [1:0] dispatch_q;
  logic [2:0] pending_q;
  logic [5:0] tail_q;
  logic       middle_q;
  logic       ready_q;
  logic       open_q;

  logic                    accept;
  logic                    first_beat;
  logic                    second_beat;
  logic                    middle_next;
  logic [127:0]            keystream_bus;
  logic [ENTRIES-1:0][1:0] word_ready;
  logic [ENTRIES-1:0]      entry_ready;
  logic [ENTRIES-1:0]      pick;
  logic [1:0]              pick_words;
  logic [1:0]              pick_sent;
  logic [5:0]              pick_line;
  logic [45:0]             pick_address;
  logic [511:0]            pick_data;
  logic                    pick_done;
  logic [2:0]              staged_lines;
  logic                    lines_ok;

  assign wq_ready    = ready_q & open_q & ~reset;
  assign accept      = wq_valid & wq_ready;
  assign first_beat  = accept & ~wq_last;
  assign second_beat = accept & wq_last;
  assign middle_next = first_beat | (middle_q & ~second_beat);

  // AES output byte j goes to bus byte j of its chunk.
  for (genvar j = 0; j < 16; j++) begin : g_keystream_byte
    assign keystream_bus[8*j +: 8] = keystream_block[127-8*j -: 8];
  end

  // Plaintext lands in its entry one cycle after the beat is taken. The
  // beat is held in a port register first, because the late wq_valid and
  // wq_last cannot also select 512 bits in each entry within the cycle.
  always_ff @(posedge stage_clock) begin
    plain_in_q <= wq_data;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate_here;
    logic second_here;

    assign allocate_here = first_beat & (allocate_q == 2'(e));
    assign second_here   = second_beat & (current_q == 2'(e));

    always_ff @(posedge stage_clock) begin
      if (reset) begin
        allocate_here_q[e] <= 1'b0;
        second_here_q[e]   <= 1'b0;
      end
      else begin
        allocate_here_q[e] <= allocate_here;
        second_here_q[e]   <= second_here;
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic         keep;
      logic         plain_here;
      logic         key_here;
      logic [127:0] plain_part;

      assign keep       = valid_q[e] & ~allocate_here_q[e] & (plain_q[e][q/2] | key_q[e][q]);
      assign plain_here = (q < 2) ? allocate_here_q[e] : second_here_q[e];
      assign key_here   = keystream_valid & (keystream_entry == 2'(e)) & (keystream_chunk == 2'(q));
      assign plain_part = plain_in_q[128*(q%2) +: 128];

      always_ff @(posedge stage_clock) begin
        data_q[e][128*q +: 128] <= ({128{keep}} & data_q[e][128*q +: 128])
                                 ^ ({128{plain_here}} & plain_part)
                                 ^ ({128{key_here}} & keystream_bus);
      end

      always_ff @(posedge stage_clock) begin
        if (allocate_here) begin
          key_q[e][q] <= 1'b0;
        end
        else if (key_here) begin
          key_q[e][q] <= 1'b1;
        end
      end
    end

    always_ff @(posedge stage_clock) begin
      if (reset) begin
        valid_q[e] <= 1'b0;
      end
      else if (allocate_here) begin
        valid_q[e] <= 1'b1;
      end
      else if (pick[e] && pick_done) begin
        valid_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge stage_clock) begin
      if (allocate_here) begin
        line_q[e]    <= tail_q;
        address_q[e] <= wq_addr;
        version_q[e] <= wq_version;
        plain_q[e]   <= 2'b01;
        sent_q[e]    <= 2'b00;
      end
      else begin
        plain_q[e] <= plain_q[e] | {second_here_q[e], 1'b0};
        sent_q[e]  <= sent_q[e] | ({2{pick[e]}} & word_ready[e]);
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_word
      assign word_ready[e][b] = valid_q[e] & plain_q[e][b] & key_q[e][2*b] & key_q[e][2*b+1] & ~sent_q[e][b];
    end

    assign entry_ready[e] = |word_ready[e];
  end

  // --------------------------------------------------------------------------
  // Ciphertext write registers
  // --------------------------------------------------------------------------

  // One entry a cycle moves its finished words toward the buffer SRAMs, so at
  // most one line is completed in a cycle.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
    if (e == 0) begin : g_first
      assign pick[e] = entry_ready[e];
    end
    else begin : g_later
      assign pick[e] = entry_ready[e] & ~|entry_ready[e-1:0];
    end
  end

  always_comb begin
    pick_words   = '0;
    pick_sent    = '0;
    pick_line    = '0;
    pick_address = '0;
    pick_data    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_words   = pick_words | ({2{pick[e]}} & word_ready[e]);
      pick_sent    = pick_sent | ({2{pick[e]}} & sent_q[e]);
      pick_line    = pick_line | ({6{pick[e]}} & line_q[e]);
      pick_address = pick_address | ({46{pick[e]}} & address_q[e]);
      pick_data    = pick_data | ({512{pick[e]}} & data_q[e]);
    end
  end

  assign pick_done = &(pick_words | pick_sent);

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      store_valid <= 2'b00;
      store_done  <= 1'b0;
    end
    else begin
      store_valid <= pick_words;
      store_done  <= pick_done;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (|entry_ready) begin
      store_line    <= pick_line;
      store_address <= pick_address;
      store_data    <= pick_data;
    end
  end

  // --------------------------------------------------------------------------
  // Line order and dispatch
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      allocate_q <= 2'd0;
      current_q  <= 2'd0;
      dispatch_q <= 2'd0;
      pending_q  <= 3'd0;
      tail_q     <= 6'd0;
      middle_q   <= 1'b0;
    end
    else begin
      if (first_beat) begin
        allocate_q <= allocate_q + 2'd1;
        current_q  <= allocate_q;
        tail_q     <= tail_q + 6'd1;
      end
      if (dispatch_done) begin
        dispatch_q <= dispatch_q + 2'd1;
      end
      pending_q <= pending_q + 3'(first_beat) - 3'(dispatch_done);
      middle_q  <= middle_next;
    end
  end

  assign write_waiting    = pending_q != 3'd0;
  assign dispatch_entry   = dispatch_q;
  assign dispatch_address = address_q[dispatch_q];
  assign dispatch_version = version_q[dispatch_q];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The ready register runs on the free clock, so it follows the enable while
  // the staging clock is stopped. Lines in the buffer, in staging and in the
  // write registers must leave room for one more.
  assign staged_lines = 3'(valid_q[0]) + 3'(valid_q[1]) + 3'(valid_q[2]) + 3'(valid_q[3]);
  assign lines_ok     = (buffer_lines + 7'(staged_lines) + 7'(store_done)) < 7'd64;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= middle_next | (allowed & ~valid_q[allocate_q] & lines_ok);
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock enable
  // --------------------------------------------------------------------------

  // The root gate of the stage clock sees its edge about 340 ps before the
  // registers, which leaves wq_valid too little time to reach its enable.
  // The gate therefore opens one cycle after wq_valid or a busy staging
  // entry, and a beat is taken only while it is open. A busy cycle always
  // follows a busy cycle or an accepted beat, so no needed edge is lost.
  always_ff @(posedge clock) begin
    if (reset) begin
      open_q <= 1'b0;
    end
    else begin
      open_q <= wq_valid | |valid_q | |store_valid | store_done;
    end
  end

  assign staging    = |valid_q;
  assign stage_open = open_q;

endmodule
