// ============================================================================
// ime_slot_table.sv            Per-slot keystream and return state
// ============================================================================

module ime_slot_table (
  input  logic            clock,
  input  logic            reset,

  input  logic            grant,
  input  logic [6:0]      grant_slot,

  input  logic            chunk_write,
  input  logic [6:0]      chunk_slot,
  input  logic [1:0]      chunk_index,

  input  logic            beat_valid,
  input  logic [6:0]      beat_slot,
  input  logic            beat_number,
  output logic            beat_error,
  output logic            beat_release,

  input  logic            return_release,
  input  logic [6:0]      return_release_slot,
  input  logic            software_release,
  input  logic [6:0]      software_slot,

  output logic [2:0]      release_valid,
  output logic [2:0][6:0] release_slot,
  output logic            busy
);

  logic [127:0] allocated_q;

  // Written and returned flags are cleared after the grant and never read
  // while the slot is free, so they need no reset.
  logic [127:0][3:0] written_q;
  logic [127:0][1:0] returned_q;

  // Chunk writes of the last two cycles
  logic [1:0]      history_valid_q;
  logic [1:0][6:0] history_slot_q;
  logic [1:0][1:0] history_chunk_q;

  logic       writeback_release_q;
  logic [6:0] writeback_slot_q;

  logic [3:0] beat_written;
  logic [3:0] beat_recent;
  logic [3:0] beat_complete;
  logic [3:0] beat_written_now;
  logic       beat_allocated;
  logic [1:0] beat_returned;
  logic       beat_record;
  logic       beat_first_chunk;
  logic       beat_second_chunk;

  logic [3:0] chunk_onehot;
  logic       chunk_last;
  logic       chunk_release;

  logic [127:0] granted;
  logic [127:0] cleared;
  logic         grant_q;
  logic [6:0]   grant_slot_q;
  logic [127:0] released;
  logic [127:0] chunk_hit;
  logic [127:0] record_hit;

  // --------------------------------------------------------------------------
  // Beat lookup, in the R0 stage
  // --------------------------------------------------------------------------

  assign beat_allocated = allocated_q[beat_slot];
  assign beat_written   = written_q[beat_slot];
  assign beat_returned  = returned_q[beat_slot];

  // A chunk counts as complete for a beat on rr_ in cycle t only when it was
  // written by cycle t-2. The lookup runs in cycle t+1, so writes of the last
  // two cycles are masked.
  for (genvar c = 0; c < 4; c++) begin : g_recent
    assign beat_recent[c] = (history_valid_q[0] & (history_slot_q[0] == beat_slot) & (history_chunk_q[0] == 2'(c)))
                          | (history_valid_q[1] & (history_slot_q[1] == beat_slot) & (history_chunk_q[1] == 2'(c)));
  end

  assign beat_complete     = beat_written & ~beat_recent;
  assign beat_first_chunk  = beat_number ? beat_complete[2] : beat_complete[0];
  assign beat_second_chunk = beat_number ? beat_complete[3] : beat_complete[1];
  assign beat_record       = beat_valid & beat_allocated & ~beat_returned[beat_number];
  assign beat_error        = ~beat_record | ~beat_first_chunk | ~beat_second_chunk;

  // The second recorded beat frees the slot from R3 when the keystream is
  // already whole, counting a chunk written in this same cycle.
  assign beat_written_now = beat_written | ({4{chunk_write & (chunk_slot == beat_slot)}} & chunk_onehot);
  assign beat_release     = beat_record & beat_returned[~beat_number] & &beat_written_now;

  // --------------------------------------------------------------------------
  // Chunk write
  // --------------------------------------------------------------------------

  // A last chunk that finds both beats recorded frees the slot a cycle later.
  // A beat recorded in this same cycle is not counted, since the lookup above
  // then releases the slot itself.
  assign chunk_onehot  = 4'b0001 << chunk_index;
  assign chunk_last    = &(written_q[chunk_slot] | chunk_onehot);
  assign chunk_release = chunk_write & allocated_q[chunk_slot] & chunk_last & &returned_q[chunk_slot];

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  assign release_valid[0] = return_release;
  assign release_slot[0]  = return_release_slot;
  assign release_valid[1] = writeback_release_q;
  assign release_slot[1]  = writeback_slot_q;
  assign release_valid[2] = software_release & allocated_q[software_slot];
  assign release_slot[2]  = software_slot;

  // --------------------------------------------------------------------------
  // Flag update
  // --------------------------------------------------------------------------

  always_comb begin
    released = '0;
    for (int r = 0; r < 3; r++) begin
      released = released | ({127'b0, release_valid[r]} << release_slot[r]);
    end
  end

  // A returned flag is set by every beat to its slot. Setting it again, or
  // on a free slot, changes nothing that is read, and it keeps the lookup out
  // of the update path.
  assign granted    = {127'b0, grant} << grant_slot;
  assign chunk_hit  = {127'b0, chunk_write} << chunk_slot;
  assign record_hit = {127'b0, beat_valid} << beat_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocated_q <= '0;
    end
    else begin
      allocated_q <= (allocated_q & ~released) | granted;
    end
  end

  // Flags are cleared one cycle after the grant, which keeps ri_valid off
  // the 768 flag registers. Nothing reads or sets a slot's flags in that
  // cycle, since its first beat can reach the table two cycles after issue
  // at the earliest.
  always_ff @(posedge clock) begin
    if (reset) begin
      grant_q <= 1'b0;
    end
    else begin
      grant_q <= grant;
    end
  end

  always_ff @(posedge clock) begin
    grant_slot_q <= grant_slot;
  end

  assign cleared = {127'b0, grant_q} << grant_slot_q;

  always_ff @(posedge clock) begin
    for (int i = 0; i < 128; i++) begin
      if (cleared[i]) begin
        written_q[i]  <= 4'b0000;
        returned_q[i] <= 2'b00;
      end
      else begin
        written_q[i]  <= written_q[i] | ({4{chunk_hit[i]}} & chunk_onehot);
        returned_q[i] <= returned_q[i] | ({2{record_hit[i]}} & {beat_number, ~beat_number});
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      history_valid_q     <= 2'b00;
      writeback_release_q <= 1'b0;
    end
    else begin
      history_valid_q     <= {history_valid_q[0], chunk_write};
      writeback_release_q <= chunk_release;
    end
  end

  always_ff @(posedge clock) begin
    history_slot_q   <= {history_slot_q[0], chunk_slot};
    history_chunk_q  <= {history_chunk_q[0], chunk_index};
    writeback_slot_q <= chunk_slot;
  end

  // Own work of the table. Its gate also opens for a grant, a chunk write, a
  // beat and a release from outside. The slot fields that go stale while the
  // gate is closed are read only under their valid bits.
  assign busy = grant_q | |history_valid_q | writeback_release_q;

endmodule
