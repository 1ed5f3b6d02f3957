// ============================================================================
// dunedin_ime.sv               AES-128 counter-mode inline encryption engine
// ============================================================================

module dunedin_ime #(
  parameter int ROUND_UNITS = 3
) (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          ri_valid,
  output logic          ri_ready,
  input  logic [45:0]   ri_addr,
  input  logic [63:0]   ri_version,
  output logic [6:0]    ri_slot,

  output logic          pt_valid,
  output logic          pt_beat,
  output logic          pt_error,
  output logic [6:0]    pt_slot,
  output logic [255:0]  pt_data,

  input  logic          wq_valid,
  output logic          wq_ready,
  input  logic          wq_last,
  input  logic [45:0]   wq_addr,
  input  logic [63:0]   wq_version,
  input  logic [255:0]  wq_data,
  output logic          wq_done,

  input  logic          rr_valid,
  input  logic          rr_beat,
  input  logic [6:0]    rr_slot,
  input  logic [255:0]  rr_data,

  input  logic          cr_return,

  output logic          wo_valid,
  output logic          wo_last,
  output logic [45:0]   wo_addr,
  output logic [255:0]  wo_data,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic core_reset;
  logic cfg_reset;

  logic unit_clock;
  logic key_clock;
  logic queue_clock;
  logic ingress_clock;
  logic buffer_clock;
  logic return_clock;
  logic slot_clock;

  logic         enable;
  logic [127:0] key;
  logic         command_request;
  logic         command_load;
  logic [6:0]   command_slot;
  logic         command_ack;
  logic         command_refused;
  logic         error_clear;
  logic [15:0]  error_count;
  logic         overflow_seen;
  logic         idle;
  logic         key_valid;
  logic         allowed;

  logic               load_start;
  logic               expanding;
  logic               expand_done;
  logic [127:0]       next_key;
  logic [127:0]       round_key_zero;
  logic [10:1][127:0] round_keys;

  logic            grant;
  logic            slot_searching;
  logic            table_busy;
  logic [7:0]      slots_used;
  logic            deadline_ok;
  logic            deadline_ok_after_grant;
  logic [2:0]      release_valid;
  logic [2:0][6:0] release_slot;
  logic            software_release;
  logic [6:0]      software_slot;

  logic        read_waiting;
  logic [6:0]  read_slot;
  logic [45:0] read_address;
  logic [63:0] read_version;
  logic        read_done;

  logic        write_waiting;
  logic [1:0]  write_entry;
  logic [45:0] write_address;
  logic [63:0] write_version;
  logic        write_done;

  logic [ROUND_UNITS-1:0]        unit_ready;
  logic [ROUND_UNITS-1:0]        unit_load;
  logic [ROUND_UNITS-1:0]        unit_busy;
  logic [ROUND_UNITS-1:0]        unit_result_valid;
  logic [ROUND_UNITS-1:0][127:0] unit_result;
  logic [ROUND_UNITS-1:0][9:0]   unit_result_tag;
  logic [127:0]                  load_block;
  logic [9:0]                    load_tag;
  logic                          units_busy;

  logic         keystream_valid;
  logic [127:0] keystream_block;
  logic [9:0]   keystream_tag;
  logic         keystream_write;
  logic [6:0]   keystream_identifier;
  logic [1:0]   keystream_chunk;

  logic       lookup_valid;
  logic [6:0] lookup_slot;
  logic       lookup_beat;
  logic       lookup_error;
  logic       lookup_release;
  logic       return_release;
  logic [6:0] return_release_slot;
  logic       return_busy;

  logic              staging;
  logic              ingress_open;
  logic [1:0]        store_valid;
  logic [5:0]        store_line;
  logic [1:0][255:0] store_data;
  logic              store_done;
  logic [45:0]       store_address;

  logic [6:0] buffer_lines;
  logic [6:0] credits;
  logic       credit_return;
  logic       key_reset;
  logic       key_start;
  logic       credit_overflow;
  logic       buffer_busy;

  // --------------------------------------------------------------------------
  // Reset pin registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_rst_n;
  end

  // The key store and expansion take the reset one cycle later from a copy
  // of their own, to keep the wide reset tree off the S-box paths. No port
  // sees them until a key load, which cannot start that early.
  always_ff @(posedge core_clk) begin
    key_reset <= core_reset;
  end

  // Expansion starts a cycle after the load is accepted. Synthesis folds the
  // top key register into the S-box tables, so the start select sits ahead of
  // the S-boxes and must come straight from a register.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      key_start <= 1'b0;
    end
    else begin
      key_start <= load_start;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_rst_n;
  end

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  // Each gate opens for its own busy state, for work waiting upstream, and
  // for the whole core reset window. R0, the credit register and the write
  // ingress's open register run on the free clock and open the gates behind
  // them a cycle later. ri_valid is the only port that reaches a gate.
  ime_clock_gate u_unit_gate (
    .clock       (core_clk),
    .enable      (units_busy | read_waiting | write_waiting | core_reset),
    .scan_enable (scan_en),
    .gated_clock (unit_clock)
  );

  ime_clock_gate u_key_gate (
    .clock       (core_clk),
    .enable      (key_start | expanding | core_reset | key_reset),
    .scan_enable (scan_en),
    .gated_clock (key_clock)
  );

  ime_clock_gate u_queue_gate (
    .clock       (core_clk),
    .enable      (ri_valid | read_waiting | core_reset),
    .scan_enable (scan_en),
    .gated_clock (queue_clock)
  );

  ime_clock_gate u_ingress_gate (
    .clock       (core_clk),
    .enable      (ingress_open | core_reset),
    .scan_enable (scan_en),
    .gated_clock (ingress_clock)
  );

  ime_clock_gate u_buffer_gate (
    .clock       (core_clk),
    .enable      (buffer_busy | store_done | credit_return | core_reset),
    .scan_enable (scan_en),
    .gated_clock (buffer_clock)
  );

  ime_clock_gate u_return_gate (
    .clock       (core_clk),
    .enable      (return_busy | core_reset),
    .scan_enable (scan_en),
    .gated_clock (return_clock)
  );

  // Slot table and free vector. A software release is taken whether or not
  // its slot is allocated, to keep the 128:1 select off the enable.
  ime_clock_gate u_slot_gate (
    .clock       (core_clk),
    .enable      (ri_valid | slot_searching | table_busy | lookup_valid | keystream_valid
                  | software_release | return_release | core_reset),
    .scan_enable (scan_en),
    .gated_clock (slot_clock)
  );

  // --------------------------------------------------------------------------
  // Configuration registers and core control
  // --------------------------------------------------------------------------

  ime_csr #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_csr (
    .clock           (cfg_clk),
    .reset           (cfg_reset),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .enable          (enable),
    .key             (key),
    .command_request (command_request),
    .command_load    (command_load),
    .command_slot    (command_slot),
    .error_clear     (error_clear),
    .command_ack     (command_ack),
    .command_refused (command_refused),
    .core_reset      (core_reset),
    .key_valid       (key_valid),
    .idle            (idle),
    .overflow_seen   (overflow_seen),
    .error_count     (error_count),
    .slots_used      (slots_used),
    .credits         (credits)
  );

  ime_core_control u_core_control (
    .clock           (core_clk),
    .reset           (core_reset),
    .command_request (command_request),
    .command_load    (command_load),
    .command_slot    (command_slot),
    .command_ack     (command_ack),
    .command_refused (command_refused),
    .enable          (enable),
    .ri_ready        (ri_ready),
    .wq_ready        (wq_ready),
    .rr_valid        (rr_valid),
    .read_waiting    (read_waiting),
    .write_waiting   (write_waiting),
    .units_busy      (units_busy),
    .return_busy     (return_busy),
    .staging         (staging),
    .load_start      (load_start),
    .expand_done     (expand_done),
    .key_valid       (key_valid),
    .release_valid   (software_release),
    .release_slot    (software_slot),
    .error_beat      (pt_valid & pt_error),
    .error_clear     (error_clear),
    .error_count     (error_count),
    .overflow_event  (credit_overflow),
    .overflow_seen   (overflow_seen),
    .idle            (idle)
  );

  assign allowed = key_valid & enable;

  // --------------------------------------------------------------------------
  // Key expansion and store
  // --------------------------------------------------------------------------

  ime_key_expand u_key_expand (
    .clock     (key_clock),
    .reset     (key_reset),
    .start     (key_start),
    .key       (key),
    .last_key  (round_keys[10]),
    .next_key  (next_key),
    .expanding (expanding),
    .done      (expand_done)
  );

  ime_key_store u_key_store (
    .clock          (key_clock),
    .reset          (key_reset),
    .next_key       (next_key),
    .round_key_zero (round_key_zero),
    .round_keys     (round_keys)
  );

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  ime_slot_alloc u_slot_alloc (
    .clock                   (core_clk),
    .vector_clock            (slot_clock),
    .reset                   (core_reset),
    .request                 (ri_valid),
    .allowed                 (allowed),
    .deadline_ok             (deadline_ok),
    .deadline_ok_after_grant (deadline_ok_after_grant),
    .release_valid           (release_valid),
    .release_slot            (release_slot),
    .ready                   (ri_ready),
    .slot                    (ri_slot),
    .grant                   (grant),
    .searching               (slot_searching),
    .slots_used              (slots_used)
  );

  ime_issue_queue #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_issue_queue (
    .clock                   (queue_clock),
    .reset                   (core_reset),
    .push                    (grant),
    .push_slot               (ri_slot),
    .push_address            (ri_addr),
    .push_version            (ri_version),
    .pop                     (read_done),
    .waiting                 (read_waiting),
    .head_slot               (read_slot),
    .head_address            (read_address),
    .head_version            (read_version),
    .deadline_ok             (deadline_ok),
    .deadline_ok_after_grant (deadline_ok_after_grant)
  );

  ime_slot_table u_slot_table (
    .clock               (slot_clock),
    .reset               (core_reset),
    .grant               (grant),
    .grant_slot          (ri_slot),
    .chunk_write         (keystream_valid & ~keystream_write),
    .chunk_slot          (keystream_identifier),
    .chunk_index         (keystream_chunk),
    .beat_valid          (lookup_valid),
    .beat_slot           (lookup_slot),
    .beat_number         (lookup_beat),
    .beat_error          (lookup_error),
    .beat_release        (lookup_release),
    .return_release      (return_release),
    .return_release_slot (return_release_slot),
    .software_release    (software_release),
    .software_slot       (software_slot),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .busy                (table_busy)
  );

  // --------------------------------------------------------------------------
  // Dispatch and round units
  // --------------------------------------------------------------------------

  ime_dispatch #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_dispatch (
    .clock          (unit_clock),
    .reset          (core_reset),
    .hold           (expanding),
    .read_waiting   (read_waiting),
    .read_slot      (read_slot),
    .read_address   (read_address),
    .read_version   (read_version),
    .write_waiting  (write_waiting),
    .write_entry    (write_entry),
    .write_address  (write_address),
    .write_version  (write_version),
    .round_key_zero (round_key_zero),
    .unit_ready     (unit_ready),
    .unit_load      (unit_load),
    .load_block     (load_block),
    .load_tag       (load_tag),
    .read_done      (read_done),
    .write_done     (write_done)
  );

  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    ime_round_unit #(
      .TAG_WIDTH (10)
    ) u_round_unit (
      .clock          (unit_clock),
      .reset          (core_reset),
      .load           (unit_load[u]),
      .load_block     (load_block),
      .load_tag       (load_tag),
      .round_keys     (round_keys),
      .ready          (unit_ready[u]),
      .busy           (unit_busy[u]),
      .result_valid   (unit_result_valid[u]),
      .result         (unit_result[u]),
      .result_tag     (unit_result_tag[u])
    );
  end

  assign units_busy = |unit_busy;

  // --------------------------------------------------------------------------
  // Keystream writeback
  // --------------------------------------------------------------------------

  // Dispatch sends at most one block a cycle and every block takes the same
  // time, so at most one unit has a result in any cycle.
  always_comb begin
    keystream_block = '0;
    keystream_tag   = '0;
    for (int u = 0; u < ROUND_UNITS; u++) begin
      keystream_block = keystream_block | ({128{unit_result_valid[u]}} & unit_result[u]);
      keystream_tag   = keystream_tag | ({10{unit_result_valid[u]}} & unit_result_tag[u]);
    end
  end

  assign keystream_valid = |unit_result_valid;
  assign {keystream_write, keystream_identifier, keystream_chunk} = keystream_tag;

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  ime_return_path u_return_path (
    .clock           (core_clk),
    .stage_clock     (return_clock),
    .reset           (core_reset),
    .rr_valid        (rr_valid),
    .rr_beat         (rr_beat),
    .rr_slot         (rr_slot),
    .rr_data         (rr_data),
    .lookup_valid    (lookup_valid),
    .lookup_slot     (lookup_slot),
    .lookup_beat     (lookup_beat),
    .lookup_error    (lookup_error),
    .lookup_release  (lookup_release),
    .keystream_valid (keystream_valid & ~keystream_write),
    .keystream_slot  (keystream_identifier),
    .keystream_chunk (keystream_chunk),
    .keystream_block (keystream_block),
    .pt_valid        (pt_valid),
    .pt_beat         (pt_beat),
    .pt_error        (pt_error),
    .pt_slot         (pt_slot),
    .pt_data         (pt_data),
    .release_valid   (return_release),
    .release_slot    (return_release_slot),
    .busy            (return_busy)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------

  ime_write_ingress u_write_ingress (
    .clock            (core_clk),
    .stage_clock      (ingress_clock),
    .reset            (core_reset),
    .allowed          (allowed),
    .wq_valid         (wq_valid),
    .wq_last          (wq_last),
    .wq_addr          (wq_addr),
    .wq_version       (wq_version),
    .wq_data          (wq_data),
    .wq_ready         (wq_ready),
    .write_waiting    (write_waiting),
    .dispatch_entry   (write_entry),
    .dispatch_address (write_address),
    .dispatch_version (write_version),
    .dispatch_done    (write_done),
    .keystream_valid  (keystream_valid & keystream_write),
    .keystream_entry  (keystream_identifier[1:0]),
    .keystream_chunk  (keystream_chunk),
    .keystream_block  (keystream_block),
    .buffer_lines     (buffer_lines),
    .store_valid      (store_valid),
    .store_line       (store_line),
    .store_data       (store_data),
    .store_done       (store_done),
    .store_address    (store_address),
    .staging          (staging),
    .stage_open       (ingress_open)
  );

  ime_write_buffer u_write_buffer (
    .clock           (core_clk),
    .control_clock   (buffer_clock),
    .reset           (core_reset),
    .cr_return       (cr_return),
    .store_valid     (store_valid),
    .store_line      (store_line),
    .store_data      (store_data),
    .store_done      (store_done),
    .store_address   (store_address),
    .lines           (buffer_lines),
    .credits         (credits),
    .credit_return   (credit_return),
    .credit_overflow (credit_overflow),
    .busy            (buffer_busy),
    .wo_valid        (wo_valid),
    .wo_last         (wo_last),
    .wo_addr         (wo_addr),
    .wo_data         (wo_data),
    .wq_done         (wq_done)
  );

  // --------------------------------------------------------------------------
  // Scan, stitched after synthesis
  // --------------------------------------------------------------------------

  assign scan_out = 8'h00;

endmodule
