// ============================================================================
// dunedin_ime_tb.sv            Testbench for the Dunedin-IME engine
// ============================================================================

`timescale 1ns/1ps

module dunedin_ime_tb;

  import aes128_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          SLOTS          = 128;
  localparam int          BUFFER_LINES   = 64;
  localparam int          CREDIT_MAX     = 64;
  localparam int          PT_LATENCY     = 4;
  localparam int          DEADLINE       = 64;
  localparam int          IDLE_KEYSTREAM = 16;
  localparam int          READY_FALL     = 4;
  localparam int          CMD_LIMIT      = 24;
  localparam int          CREDIT_USE     = 4;

  // A beat this close to its issue finds no chunk written, since no round
  // unit can finish a block in fewer than 10 cycles.
  localparam int          EARLY_LIMIT    = 8;

  // STATUS is read through a registered read path, so a read taken this many
  // cycles after a limit may still show the old value.
  localparam int          READ_MARGIN    = 2;

  localparam logic [11:0] A_CAPABILITY   = 12'h000;
  localparam logic [11:0] A_CONTROL      = 12'h004;
  localparam logic [11:0] A_COMMAND      = 12'h008;
  localparam logic [11:0] A_STATUS       = 12'h00C;
  localparam logic [11:0] A_KEY0         = 12'h010;
  localparam logic [11:0] A_ERROR_COUNT  = 12'h020;
  localparam logic [11:0] A_SLOTS_USED   = 12'h024;
  localparam logic [11:0] A_CREDITS      = 12'h028;

  localparam logic [31:0] CAPABILITY_VALUE = 32'h0404_0803;

  localparam int          S_KEY_VALID    = 0;
  localparam int          S_CMD_BUSY     = 1;
  localparam int          S_LOAD_REFUSED = 2;
  localparam int          S_KEY_LOST     = 3;
  localparam int          S_REL_REFUSED  = 4;
  localparam int          S_OVERFLOW     = 5;
  localparam int          S_IDLE         = 6;
  localparam int          S_CORE_RESET   = 7;

  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  localparam longint      NEVER          = 64'h3fff_ffff_ffff_ffff;

  // beat classes
  localparam int          MUST_ERROR     = 0;
  localparam int          MUST_PASS      = 1;
  localparam int          EITHER         = 2;
  localparam int          UNCHECKED      = 3;

  // key knowledge
  localparam int          KEY_NONE       = 0;
  localparam int          KEY_READY      = 1;
  localparam int          KEY_UNKNOWN    = 2;

  localparam logic [127:0] FIPS_KEY       = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] FIPS_PLAIN     = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER    = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          core_clk       = 1'b0;
  logic          cfg_clk        = 1'b0;
  logic          core_rst_n     = 1'b0;
  logic          cfg_rst_n      = 1'b0;

  logic          ri_valid       = 1'b0;
  logic [45:0]   ri_addr        = '0;
  logic [63:0]   ri_version     = '0;
  wire           ri_ready;
  wire  [6:0]    ri_slot;

  wire           pt_valid;
  wire           pt_beat;
  wire           pt_error;
  wire  [6:0]    pt_slot;
  wire  [255:0]  pt_data;

  logic          wq_valid       = 1'b0;
  logic          wq_last        = 1'b0;
  logic [45:0]   wq_addr        = '0;
  logic [63:0]   wq_version     = '0;
  logic [255:0]  wq_data        = '0;
  wire           wq_ready;
  wire           wq_done;

  logic          rr_valid       = 1'b0;
  logic          rr_beat        = 1'b0;
  logic [6:0]    rr_slot        = '0;
  logic [255:0]  rr_data        = '0;
  logic          cr_return      = 1'b0;

  wire           wo_valid;
  wire           wo_last;
  wire  [45:0]   wo_addr;
  wire  [255:0]  wo_data;

  logic          s_axi_awvalid  = 1'b0;
  logic [11:0]   s_axi_awaddr   = '0;
  wire           s_axi_awready;
  logic          s_axi_wvalid   = 1'b0;
  logic [31:0]   s_axi_wdata    = '0;
  logic [3:0]    s_axi_wstrb    = '0;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_bready   = 1'b0;
  logic          s_axi_arvalid  = 1'b0;
  logic [11:0]   s_axi_araddr   = '0;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  logic          s_axi_rready   = 1'b0;

  logic          scan_en        = 1'b0;
  logic [7:0]    scan_in        = '0;
  wire  [7:0]    scan_out;

  dunedin_ime dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ri_valid       (ri_valid),
    .ri_ready       (ri_ready),
    .ri_addr        (ri_addr),
    .ri_version     (ri_version),
    .ri_slot        (ri_slot),
    .pt_valid       (pt_valid),
    .pt_beat        (pt_beat),
    .pt_error       (pt_error),
    .pt_slot        (pt_slot),
    .pt_data        (pt_data),
    .wq_valid       (wq_valid),
    .wq_ready       (wq_ready),
    .wq_last        (wq_last),
    .wq_addr        (wq_addr),
    .wq_version     (wq_version),
    .wq_data        (wq_data),
    .wq_done        (wq_done),
    .rr_valid       (rr_valid),
    .rr_beat        (rr_beat),
    .rr_slot        (rr_slot),
    .rr_data        (rr_data),
    .cr_return      (cr_return),
    .wo_valid       (wo_valid),
    .wo_last        (wo_last),
    .wo_addr        (wo_addr),
    .wo_data        (wo_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns = 0.943;
  longint  cur       = 0;

  // Both clocks come from one process so that every second core edge is a
  // cfg edge in the same time step.
  initial begin : clocks
    real high_ns;
    real low_ns;
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      cur      = cur + 1;
      core_clk = 1'b1;
      cfg_clk  = !cur[0];
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string   test_name     = "workload";
  longint  watchdog      = 40000;
  logic [63:0] prng      = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random64();
    prng = prng + 64'h9e37_79b9_7f4a_7c15;
    return mix64(prng);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [511:0] random512();
    return {random256(), random256()};
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cur, $realtime, reason);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Neighbour models
  // --------------------------------------------------------------------------

  typedef struct {
    logic [45:0] addr;
    logic [63:0] version;
    bit          manual;
    int          delay0;
    int          delay1;
    bit          exact0;
    bit          checked;
  } read_req_t;

  typedef struct {
    logic [45:0]  addr;
    logic [63:0]  version;
    logic [511:0] data;
    int           gap;
  } write_req_t;

  typedef struct {
    longint       due;
    bit           exact;
    bit           forced;
    logic [6:0]   slot;
    bit           beat;
    bit           from_memory;
    logic [45:0]  addr;
    logic [255:0] data;
  } return_t;

  typedef struct {
    logic [6:0]   slot;
    logic [45:0]  addr;
    logic [63:0]  version;
    longint       issue;
  } grant_t;

  read_req_t   read_queue [$];
  read_req_t   read_now;
  bit          read_active     = 0;

  write_req_t  write_queue [$];
  write_req_t  write_now;
  bit          write_active    = 0;
  bit          write_second    = 0;
  int          write_wait      = 0;

  return_t     returns [$];
  grant_t      grants [$];
  longint      credit_due [$];
  longint      credit_forced [$];
  int          credit_held     = 0;
  bit          credit_hold     = 0;
  int          credit_release  = 0;
  int          credit_extra    = 0;
  int          credit_delay    = 2;

  bit          models_on       = 0;
  bit          drive_window_q  = 0;
  bit          drop_write      = 0;
  bit          drop_read       = 0;
  logic [8:0]  ready_before    = '0;
  bit          auto_reads      = 0;
  bit          auto_writes     = 0;
  int          pool_size       = 512;
  int          return_base     = DEADLINE;
  int          return_jitter   = 0;
  bit          return_swap     = 1;
  int          write_gap_max   = 0;

  int          read_busy [longint];
  int          write_busy [longint];
  logic [63:0] version_of [longint];
  logic [511:0] dimm_cipher [longint];
  logic [511:0] dimm_plain [longint];
  logic [63:0] dimm_version [longint];

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    longint       arrival;
    logic [6:0]   slot;
    bit           beat;
    int           kind;
    bit           recorded;
    bit           second;
    int           generation;
    logic [255:0] expect_data;
    logic [255:0] expect_alt;
    bit           alt;
    bit           plain_known;
    logic [255:0] plain;
  } beat_t;

  typedef struct {
    logic [45:0]  addr;
    logic [511:0] cipher;
    logic [511:0] cipher_alt;
    bit           alt;
    logic [511:0] plain;
    logic [63:0]  version;
    int           epoch;
  } line_t;

  beat_t       in_flight [$];
  line_t       buffered [$];

  bit          slot_alloc [SLOTS];
  bit          slot_recorded [SLOTS][2];
  bit          slot_good [SLOTS][2];
  bit          slot_both [SLOTS];
  bit          slot_checked [SLOTS];
  bit          slot_alt [SLOTS];
  bit          slot_plain_known [SLOTS];
  int          slot_generation [SLOTS];
  longint      slot_issue [SLOTS];
  longint      slot_free_lo [SLOTS];
  longint      slot_free_hi [SLOTS];
  logic [45:0] slot_addr [SLOTS];
  logic [511:0] slot_stream [SLOTS];
  logic [511:0] slot_stream_alt [SLOTS];
  logic [511:0] slot_plain [SLOTS];

  round_keys_t keys_now;
  round_keys_t keys_alt;
  bit          key_alt_valid   = 0;
  int          key_epoch       = 0;
  int          dimm_epoch [longint];
  int          key_state       = KEY_NONE;

  bit          judge_core      = 0;
  bit          judge_cfg       = 0;
  bit          seen_core_window = 0;
  bit          seen_cfg_window = 0;
  bit          core_pin_q      = 1;
  bit          cfg_pin_q       = 1;
  bit          core_window     = 0;
  bit          core_window_q   = 0;
  bit          cfg_window      = 0;
  bit          cfg_window_q    = 0;
  longint      core_window_start = -1;
  longint      core_window_end = -1;
  longint      cfg_window_start = -1;
  longint      cfg_window_end  = -1;

  bit          write_in_line   = 0;
  logic [45:0] line_addr       = '0;
  logic [63:0] line_version    = '0;
  logic [255:0] line_data0     = '0;
  int          lines_held      = 0;
  bit          wo_second       = 0;
  line_t       wo_line;
  int          credits         = 0;
  longint      last_wo_start   = -1;
  longint      full_ready_cycle = -1;
  longint      last_credit_cycle = -1;

  int          error_count     = 0;
  int          pt_beats        = 0;
  int          pt_errors       = 0;
  int          worst_latency   = -1;
  int          late_lines      = 0;
  int          grants_total    = 0;
  int          reads_done      = 0;
  int          lines_accepted  = 0;
  int          lines_out       = 0;
  int          lines_dropped   = 0;
  int          idle_offers     = 0;
  bit          wq_valid_q      = 0;
  bit          wq_waiting_q    = 0;
  bit          record_done     = 0;
  longint      done_cycles [$];
  real         done_times [$];

  // register model, cfg side
  bit          control_enable  = 0;
  logic [31:0] key_regs [4];
  bit          load_refused    = 0;
  bit          key_lost        = 0;
  bit          release_refused = 0;
  bit          overflow        = 0;
  bit          key_lost_known  = 1;
  longint      enable_off_since = 0;
  longint      last_write_cycle = -1;
  longint      last_read_cycle = -1;

  // AXI protocol monitor
  bit          expect_bvalid   = 0;
  bit          expect_awready  = 0;
  bit          expect_rvalid   = 0;
  logic [1:0]  expect_bresp    = OKAY;
  logic [1:0]  expect_rresp    = OKAY;
  bit          expect_rzero    = 0;
  logic [31:0] held_rdata      = '0;
  logic [31:0] last_rdata      = '0;
  int          read_responses  = 0;
  bit          rdata_held      = 0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic logic [45:0] pool_addr(input int index);
    return 46'h2a5a_0000_0000 ^ (46'(index) * 46'h0001_0000_0041);
  endfunction

  function automatic logic [511:0] dimm_default(input logic [45:0] addr);
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = {addr[31:0] ^ 32'hc3a5_0f1e, 18'(i), addr[45:32]} * 64'h9e37_79b9_7f4a_7c15;
    return value;
  endfunction

  function automatic logic [511:0] dimm_read(input logic [45:0] addr);
    if (dimm_cipher.exists(longint'(addr)))
      return dimm_cipher[longint'(addr)];
    return dimm_default(addr);
  endfunction

  function automatic void use_keys(input round_keys_t keys);
    keys_now = keys;
    key_epoch++;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr[1:0] == 2'b00 && addr <= A_CREDITS;
  endfunction

  function automatic bit slot_grantable(input int s, input longint cycle);
    if (!slot_alloc[s])
      return cycle >= slot_free_lo[s] + 2;
    return slot_both[s] && cycle >= slot_free_lo[s] + 2;
  endfunction

  function automatic int slots_allocated();
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      count += int'(slot_alloc[s]);
    return count;
  endfunction

  function automatic void clear_core_models();
    read_queue.delete();
    write_queue.delete();
    read_active  = 0;
    write_active = 0;
    write_second = 0;
    credit_due.delete();
    credit_held = 0;
    for (int i = returns.size() - 1; i >= 0; i--)
      if (!returns[i].forced)
        returns.delete(i);
    read_busy.delete();
    write_busy.delete();
  endfunction

  function automatic int lines_waiting();
    return lines_accepted - lines_out - lines_dropped;
  endfunction

  function automatic void clear_scoreboard();
    lines_dropped += buffered.size() + int'(wo_second);
    in_flight.delete();
    buffered.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_alloc[s]   = 0;
      slot_both[s]    = 0;
      slot_free_lo[s] = cur;
      slot_free_hi[s] = cur;
      slot_generation[s]++;
    end
    write_in_line = 0;
    lines_held    = 0;
    wo_second     = 0;
    credits       = 0;
    error_count   = 0;
    key_state     = KEY_NONE;
    grants.delete();
  endfunction

  // ==========================================================================
  // Per-cycle driver and checker
  // ==========================================================================

  initial begin : cycle_loop
    forever begin
      @(negedge core_clk);
      drive_core();
      #0.1;
      sample_core();
      if (cur[0])
        sample_axi();
      if (cur > watchdog)
        fail($sformatf("watchdog after %0d cycles in test %s", watchdog, test_name));
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler, DIMM side and credit drivers
  // --------------------------------------------------------------------------

  function automatic bit read_may_start(input read_req_t request);
    return !write_busy.exists(longint'(request.addr)) || !request.checked;
  endfunction

  function automatic void add_busy(ref int busy [longint], input logic [45:0] addr);
    busy[longint'(addr)] = busy.exists(longint'(addr)) ? busy[longint'(addr)] + 1 : 1;
  endfunction

  function automatic void drop_busy(ref int busy [longint], input logic [45:0] addr);
    if (!busy.exists(longint'(addr)))
      return;
    busy[longint'(addr)]--;
    if (busy[longint'(addr)] == 0)
      busy.delete(longint'(addr));
  endfunction

  function automatic void make_auto_read();
    read_req_t request;
    int index = random_below(pool_size);
    request.addr = pool_addr(index);
    if (write_busy.exists(longint'(request.addr)))
      return;
    request.version = version_of.exists(longint'(request.addr)) ? version_of[longint'(request.addr)] : random64();
    request.manual  = 0;
    request.exact0  = 0;
    request.checked = 1;
    request.delay0  = return_base + random_below(return_jitter + 1);
    request.delay1  = return_base + random_below(return_jitter + 1);
    if (return_jitter == 0) begin
      request.delay1 = request.delay0 + 1;
      if (return_swap && random64()[0]) begin
        request.delay0 = request.delay1;
        request.delay1 = return_base;
      end
    end
    read_queue.push_back(request);
  endfunction

  function automatic void make_auto_write();
    write_req_t request;
    int index = random_below(pool_size);
    request.addr = pool_addr(index);
    if (read_busy.exists(longint'(request.addr)) || write_busy.exists(longint'(request.addr)))
      return;
    request.version = random64();
    request.data    = random512();
    request.gap     = write_gap_max == 0 ? 0 : random_below(write_gap_max + 1);
    write_queue.push_back(request);
  endfunction

  task automatic drive_core();
    bit window_now;
    bit withdrawn;
    int pick;
    window_now    = !core_pin_q;
    ready_before  = {ri_ready, ri_slot, wq_ready};
    if (!models_on) begin
      drive_window_q = window_now;
      return;
    end

    // the DIMM side grants its full count from the first cycle after a core reset
    if (!core_rst_n)
      clear_core_models();
    if (!window_now && drive_window_q)
      for (int i = 0; i < CREDIT_MAX; i++)
        credit_due.push_back(cur);
    drive_window_q = window_now;

    // read issue, a held request may be dropped while ri_ready is low
    if (drop_read && read_active && !ri_ready) begin
      drop_busy(read_busy, read_now.addr);
      read_active = 0;
      drop_read   = 0;
    end
    if (core_rst_n && !window_now) begin
      if (auto_reads && read_queue.size() == 0 && !read_active)
        make_auto_read();
      if (!read_active && read_queue.size() > 0 && read_may_start(read_queue[0])) begin
        read_now    = read_queue.pop_front();
        read_active = 1;
        add_busy(read_busy, read_now.addr);
      end
    end
    ri_valid   = read_active;
    ri_addr    = read_active ? read_now.addr : random64()[45:0];
    ri_version = read_active ? read_now.version : random64();

    // write request
    withdrawn = 0;
    if (drop_write && write_active && !write_second && !wq_ready) begin
      drop_busy(write_busy, write_now.addr);
      write_active = 0;
      drop_write   = 0;
      withdrawn    = 1;
    end
    if (core_rst_n && !window_now) begin
      if (auto_writes && write_queue.size() == 0 && !write_active)
        make_auto_write();
      if (!write_active && write_queue.size() > 0 && !read_busy.exists(longint'(write_queue[0].addr))) begin
        write_now    = write_queue.pop_front();
        write_active = 1;
        write_second = 0;
        add_busy(write_busy, write_now.addr);
        version_of[longint'(write_now.addr)] = write_now.version;
      end
    end
    wq_valid   = write_active && (!write_second || write_wait == 0);
    if (judge_core && core_rst_n && wq_waiting_q && !wq_valid && !withdrawn)
      fail("bench: write request withdrawn before it was taken");
    wq_last    = write_active && write_second;
    wq_addr    = write_active && !write_second ? write_now.addr : random64()[45:0];
    wq_version = write_active && !write_second ? write_now.version : random64();
    wq_data    = !write_active ? random256() : write_second ? write_now.data[511:256] : write_now.data[255:0];

    // read return
    pick = -1;
    for (int i = 0; i < returns.size(); i++) begin
      if (returns[i].due > cur)
        continue;
      if (!returns[i].forced && (!core_rst_n || window_now))
        continue;
      if (returns[i].exact && returns[i].due == cur) begin
        if (pick >= 0 && returns[pick].exact && returns[pick].due == cur)
          fail("bench: two exact returns in one cycle");
        pick = i;
      end else if (pick < 0 || (!(returns[pick].exact && returns[pick].due == cur) && returns[i].due < returns[pick].due))
        pick = i;
    end
    for (int i = 0; i < returns.size(); i++)
      if (returns[i].exact && returns[i].due < cur)
        fail("bench: exact return missed its cycle");
    rr_valid = pick >= 0;
    if (pick >= 0) begin
      rr_slot = returns[pick].slot;
      rr_beat = returns[pick].beat;
      rr_data = returns[pick].from_memory ? (returns[pick].beat ? dimm_read(returns[pick].addr)[511:256]
                                                                : dimm_read(returns[pick].addr)[255:0])
                                          : returns[pick].data;
      returns.delete(pick);
    end else begin
      rr_slot = random64()[6:0];
      rr_beat = random64()[0];
      rr_data = random256();
    end

    // credit return
    cr_return = 0;
    for (int i = 0; i < credit_forced.size(); i++)
      if (credit_forced[i] == cur) begin
        cr_return = 1;
        credit_forced.delete(i);
        break;
      end
    if (core_rst_n && !window_now && !cr_return) begin
      if (credit_extra > 0) begin
        cr_return = 1;
        credit_extra--;
      end else if (credit_held > 0 && (!credit_hold || credit_release > 0)) begin
        cr_return = 1;
        credit_held--;
        if (credit_release > 0)
          credit_release--;
      end else if (!credit_hold) begin
        for (int i = 0; i < credit_due.size(); i++)
          if (credit_due[i] <= cur) begin
            cr_return = 1;
            credit_due.delete(i);
            break;
          end
      end
    end
    if (credit_hold)
      for (int i = credit_due.size() - 1; i >= 0; i--)
        if (credit_due[i] <= cur) begin
          credit_held++;
          credit_due.delete(i);
        end
  endtask

  // --------------------------------------------------------------------------
  // Core side checks
  // --------------------------------------------------------------------------

  task automatic sample_core();
    core_window = !core_pin_q;

    if (core_window && !core_window_q) begin
      core_window_start = cur;
      seen_core_window  = 1;
      clear_scoreboard();
      if (!cfg_window)
        key_lost = 1;
      else
        key_lost_known = 0;
    end
    if (!core_window && core_window_q) begin
      core_window_end = cur - 1;
      judge_core = judge_core || seen_core_window;
    end

    if (core_window) begin
      if (judge_core && (ri_ready || wq_ready || pt_valid || wo_valid || wq_done))
        fail($sformatf("core reset window: ri_ready=%0b wq_ready=%0b pt_valid=%0b wo_valid=%0b wq_done=%0b",
                       ri_ready, wq_ready, pt_valid, wo_valid, wq_done));
      in_flight.delete();
    end else if (judge_core) begin
      if ({ri_ready, ri_slot, wq_ready} != ready_before)
        fail("ri_ready, ri_slot or wq_ready follows an input in the same cycle");
      check_plaintext();
      take_return();
      check_read_issue();
      check_write_request();
      check_buffer_full();
      check_write_out();
      take_credit();
      retire_slots();
    end

    core_window_q = core_window;
    core_pin_q    = core_rst_n;
    wq_valid_q    = wq_valid;
    wq_waiting_q  = wq_valid && !wq_ready;
  endtask

  function automatic void check_plaintext();
    beat_t entry;
    logic [255:0] seen;
    if (in_flight.size() > 0 && in_flight[0].arrival + PT_LATENCY < cur)
      fail("bench: stale return entry");
    if (in_flight.size() == 0 || in_flight[0].arrival + PT_LATENCY != cur) begin
      if (pt_valid)
        fail($sformatf("pt_valid with no rr_ beat %0d cycles earlier (slot %0d beat %0d)", PT_LATENCY, pt_slot, pt_beat));
      return;
    end
    entry = in_flight.pop_front();
    if (!pt_valid)
      fail($sformatf("no pt_ beat %0d cycles after rr_ beat of slot %0d beat %0d", PT_LATENCY, entry.slot, entry.beat));
    if (pt_slot != entry.slot || pt_beat != entry.beat)
      fail($sformatf("pt_ slot %0d beat %0d, expected slot %0d beat %0d", pt_slot, pt_beat, entry.slot, entry.beat));
    pt_beats++;
    worst_latency = PT_LATENCY;
    seen = pt_data;
    if (pt_error) begin
      pt_errors++;
      if (error_count < 16'hffff)
        error_count++;
      if (seen != '0)
        fail($sformatf("pt_data not zero with pt_error, slot %0d beat %0d", entry.slot, entry.beat));
      if (entry.kind == MUST_PASS) begin
        late_lines++;
        $display("FIGURE keystream_late_lines %0d", late_lines);
        fail($sformatf("pt_error on slot %0d beat %0d returned %0d cycles after issue",
                       entry.slot, entry.beat, entry.arrival - slot_issue[entry.slot]));
      end
    end else begin
      if (entry.kind == MUST_ERROR)
        fail($sformatf("pt_error low on slot %0d beat %0d, which is free, repeated or early", entry.slot, entry.beat));
      if (entry.kind != UNCHECKED) begin
        if (entry.alt && seen == entry.expect_alt && seen != entry.expect_data) begin
          use_keys(keys_alt);
          key_alt_valid = 0;
        end else if (seen != entry.expect_data)
          fail($sformatf("pt_data wrong on slot %0d beat %0d: %h expected %h", entry.slot, entry.beat, seen, entry.expect_data));
        else if (entry.alt)
          key_alt_valid = 0;
        if (entry.plain_known && seen != entry.plain)
          fail($sformatf("slot %0d beat %0d does not return the written plaintext", entry.slot, entry.beat));
      end
    end

    if (entry.recorded && entry.generation == slot_generation[entry.slot]) begin
      slot_good[entry.slot][entry.beat] = !pt_error;
      if (entry.second) begin
        if (slot_good[entry.slot][0] && slot_good[entry.slot][1]) begin
          slot_free_lo[entry.slot] = cur;
          slot_free_hi[entry.slot] = cur;
        end
        reads_done++;
        if (record_done) begin
          done_cycles.push_back(cur);
          done_times.push_back($realtime);
        end
        drop_busy(read_busy, slot_addr[entry.slot]);
      end
    end
  endfunction

  function automatic void take_return();
    beat_t  entry;
    int     s;
    longint age;
    if (!rr_valid)
      return;
    s = int'(rr_slot);
    entry.arrival     = cur;
    entry.slot        = rr_slot;
    entry.beat        = rr_beat;
    entry.recorded    = 0;
    entry.second      = 0;
    entry.kind        = MUST_ERROR;
    entry.generation  = slot_generation[s];
    entry.alt         = 0;
    entry.plain_known = 0;
    if (slot_alloc[s] && !slot_recorded[s][rr_beat]) begin
      age = cur - slot_issue[s];
      slot_recorded[s][rr_beat] = 1;
      entry.recorded    = 1;
      entry.kind        = !slot_checked[s] ? UNCHECKED : age >= DEADLINE ? MUST_PASS : age <= EARLY_LIMIT ? MUST_ERROR : EITHER;
      entry.expect_data = rr_data ^ slot_stream[s][256*rr_beat +: 256];
      entry.expect_alt  = rr_data ^ slot_stream_alt[s][256*rr_beat +: 256];
      entry.alt         = slot_alt[s] && key_alt_valid;
      entry.plain_known = slot_plain_known[s];
      entry.plain       = slot_plain[s][256*rr_beat +: 256];
      if (slot_recorded[s][!rr_beat]) begin
        entry.second = 1;
        slot_both[s] = 1;
        if (age >= DEADLINE) begin
          slot_free_lo[s] = cur + PT_LATENCY;
          slot_free_hi[s] = cur + PT_LATENCY;
        end else begin
          slot_free_lo[s] = cur > slot_issue[s] + EARLY_LIMIT ? cur : slot_issue[s] + EARLY_LIMIT;
          slot_free_hi[s] = cur + PT_LATENCY > slot_issue[s] + DEADLINE + 2 ? cur + PT_LATENCY
                                                                           : slot_issue[s] + DEADLINE + 2;
        end
      end
    end
    in_flight.push_back(entry);
  endfunction

  function automatic void check_read_issue();
    bit     possible = 0;
    int     s;
    logic [63:0] version;
    if (ri_ready) begin
      if (key_state == KEY_NONE)
        fail("ri_ready high with no key expanded");
      if (cur >= enable_off_since + READY_FALL)
        fail($sformatf("ri_ready high %0d cycles after CONTROL.ENABLE fell", cur - enable_off_since));
      for (int i = 0; i < SLOTS; i++)
        if (slot_grantable(i, cur)) begin
          possible = 1;
          break;
        end
      if (!possible)
        fail("ri_ready high with no free slot");
    end
    if (!(ri_valid && ri_ready))
      return;

    s = int'(ri_slot);
    if (!slot_grantable(s, cur))
      fail($sformatf("slot %0d granted while in use or freed at cycle %0d", s, slot_free_lo[s]));
    version = read_now.version;
    slot_generation[s]++;
    slot_alloc[s]       = 1;
    slot_both[s]        = 0;
    slot_recorded[s]    = '{0, 0};
    slot_good[s]        = '{0, 0};
    slot_issue[s]       = cur;
    slot_addr[s]        = read_now.addr;
    slot_checked[s]     = read_now.checked;
    slot_free_lo[s]     = NEVER;
    slot_free_hi[s]     = NEVER;
    slot_stream[s]      = line_keystream(keys_now, version, read_now.addr);
    slot_alt[s]         = key_alt_valid;
    slot_stream_alt[s]  = key_alt_valid ? line_keystream(keys_alt, version, read_now.addr) : '0;
    slot_plain_known[s] = read_now.checked && dimm_version.exists(longint'(read_now.addr))
                          && dimm_version[longint'(read_now.addr)] == version
                          && dimm_epoch[longint'(read_now.addr)] == key_epoch;
    slot_plain[s]       = slot_plain_known[s] ? dimm_plain[longint'(read_now.addr)] : '0;
    grants_total++;
    read_active = 0;

    // the exact flag applies to the earlier of the two beats
    if (read_now.manual)
      grants.push_back('{ri_slot, read_now.addr, version, cur});
    else begin
      if (read_now.delay0 >= 0)
        returns.push_back('{cur + read_now.delay0, read_now.exact0 && (read_now.delay1 < 0 || read_now.delay0 <= read_now.delay1),
                            0, ri_slot, 1'b0, 1, read_now.addr, '0});
      if (read_now.delay1 >= 0)
        returns.push_back('{cur + read_now.delay1, read_now.exact0 && (read_now.delay0 < 0 || read_now.delay1 < read_now.delay0),
                            0, ri_slot, 1'b1, 1, read_now.addr, '0});
    end
  endfunction

  function automatic void check_write_request();
    line_t        line;
    logic [511:0] stream;
    if (write_in_line) begin
      if (!wq_ready)
        fail("wq_ready low between the beats of a line");
    end else if (wq_ready) begin
      if (key_state == KEY_NONE)
        fail("wq_ready high with no key expanded");
      if (cur >= enable_off_since + READY_FALL)
        fail($sformatf("wq_ready high %0d cycles after CONTROL.ENABLE fell", cur - enable_off_since));
      if (lines_held >= BUFFER_LINES && !(wo_valid && !wo_last && !wo_second))
        full_ready_cycle = cur;
    end

    // staging clock closed after a quiet cycle
    if (lines_waiting() != buffered.size() + int'(wo_second))
      fail("bench: line count out of step with the write buffer model");
    if (!wq_valid_q && !write_in_line && lines_waiting() == int'(wq_done && wo_second)) begin
      if (wq_ready)
        fail($sformatf("wq_ready high after a cycle with wq_valid low, every line done (%0d taken, %0d wq_done, %0d dropped by reset)",
                       lines_accepted, lines_out, lines_dropped));
      idle_offers += int'(wq_valid);
    end

    if (write_active && write_second && write_wait > 0)
      write_wait--;
    if (!(wq_valid && wq_ready))
      return;
    if (!wq_last) begin
      write_in_line = 1;
      line_addr     = wq_addr;
      line_version  = wq_version;
      line_data0    = wq_data;
      lines_held++;
      write_second  = 1;
      write_wait    = write_now.gap;
    end else begin
      write_in_line   = 0;
      line.addr       = line_addr;
      line.version    = line_version;
      line.plain      = {wq_data, line_data0};
      stream          = line_keystream(keys_now, line_version, line_addr);
      line.cipher     = line.plain ^ stream;
      line.epoch      = key_epoch;
      line.alt        = key_alt_valid;
      line.cipher_alt = key_alt_valid ? line.plain ^ line_keystream(keys_alt, line_version, line_addr) : '0;
      buffered.push_back(line);
      lines_accepted++;
      write_active = 0;
      write_second = 0;
    end
  endfunction

  // A buffer line may be counted free from the cycle before its first wo_
  // beat, so wq_ready with a full buffer is judged one cycle late.
  function automatic void check_buffer_full();
    if (full_ready_cycle == cur - 1 && !(wo_valid && !wo_last && !wo_second))
      fail($sformatf("wq_ready high in cycle %0d with %0d lines held", full_ready_cycle, lines_held));
    if (lines_held > BUFFER_LINES + 1)
      fail($sformatf("%0d lines held in a buffer of %0d", lines_held, BUFFER_LINES));
  endfunction

  function automatic void check_write_out();
    logic [255:0] expect_data;
    logic [255:0] expect_alt;
    if (wo_second) begin
      if (!(wo_valid && wo_last))
        fail("wo_ beat 1 missing on the cycle after beat 0");
      if (wo_addr != wo_line.addr)
        fail($sformatf("wo_addr %h on beat 1, line address %h", wo_addr, wo_line.addr));
      expect_data = wo_line.cipher[511:256];
      expect_alt  = wo_line.cipher_alt[511:256];
      if (wo_data != expect_data && !(wo_line.alt && wo_data == expect_alt))
        fail($sformatf("wo_data beat 1 wrong for line %h", wo_line.addr));
      if (!wq_done)
        fail("wq_done low on wo_ beat 1");
      wo_second = 0;
      lines_out++;
      if (record_done) begin
        done_cycles.push_back(cur);
        done_times.push_back($realtime);
      end
      dimm_cipher[longint'(wo_line.addr)]  = wo_line.cipher;
      dimm_plain[longint'(wo_line.addr)]   = wo_line.plain;
      dimm_version[longint'(wo_line.addr)] = wo_line.version;
      dimm_epoch[longint'(wo_line.addr)]   = wo_line.epoch;
      credit_due.push_back(cur + credit_delay);
      drop_busy(write_busy, wo_line.addr);
      return;
    end
    if (wq_done)
      fail("wq_done without wo_ beat 1");
    if (!wo_valid)
      return;
    if (wo_last)
      fail("wo_last on a line's first beat");
    if (buffered.size() == 0)
      fail("wo_ line with no buffered line");
    if (credits == 0)
      fail("wo_ line left without a credit");
    credits--;
    lines_held--;
    wo_line = buffered.pop_front();
    if (wo_addr != wo_line.addr)
      fail($sformatf("wo_addr %h, next line in order is %h", wo_addr, wo_line.addr));
    expect_data = wo_line.cipher[255:0];
    expect_alt  = wo_line.cipher_alt[255:0];
    if (wo_data == expect_data) begin
      if (wo_line.alt)
        key_alt_valid = 0;
    end else if (wo_line.alt && wo_data == expect_alt) begin
      use_keys(keys_alt);
      key_alt_valid = 0;
      wo_line.cipher = wo_line.cipher_alt;
    end else
      fail($sformatf("wo_data beat 0 wrong for line %h", wo_line.addr));
    wo_line.alt   = 0;
    wo_second     = 1;
    last_wo_start = cur;
  endfunction

  function automatic void take_credit();
    if (!cr_return)
      return;
    last_credit_cycle = cur;
    if (credits == CREDIT_MAX) begin
      if (!cfg_window)
        overflow = 1;
    end else
      credits++;
  endfunction

  function automatic void retire_slots();
    for (int s = 0; s < SLOTS; s++)
      if (slot_alloc[s] && slot_both[s] && cur >= slot_free_hi[s])
        slot_alloc[s] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite checks, once per cfg cycle
  // --------------------------------------------------------------------------

  function automatic void apply_register_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index;
    case (addr)
      A_CONTROL: if (strb[0]) begin
        if (control_enable && !data[0])
          enable_off_since = cur + 1;
        if (data[0])
          enable_off_since = NEVER;
        control_enable = data[0];
      end
      A_STATUS: if (strb[0]) begin
        if (data[S_LOAD_REFUSED]) load_refused    = 0;
        if (data[S_KEY_LOST])     key_lost        = 0;
        if (data[S_REL_REFUSED])  release_refused = 0;
        if (data[S_OVERFLOW])     overflow        = 0;
        if (data[S_KEY_LOST])     key_lost_known  = 1;
      end
      A_ERROR_COUNT: error_count = 0;
      default: if (addr >= A_KEY0 && addr < A_ERROR_COUNT) begin
        index = int'(addr - A_KEY0) / 4;
        for (int b = 0; b < 4; b++)
          if (strb[b])
            key_regs[index][8*b +: 8] = data[8*b +: 8];
      end
    endcase
  endfunction

  function automatic void sample_axi();
    bit write_taken;
    bit read_taken;
    cfg_window = !cfg_pin_q;

    if (cfg_window && !cfg_window_q) begin
      cfg_window_start = cur - 1;
      seen_cfg_window  = 1;
    end
    if (!cfg_window && cfg_window_q) begin
      cfg_window_end = cur - 2;
      judge_cfg = judge_cfg || seen_cfg_window;
    end

    if (cfg_window) begin
      if (judge_cfg && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("AXI ready or valid high in the cfg reset window");
      if (control_enable)
        enable_off_since = cur - 1;
      control_enable  = 0;
      key_regs        = '{0, 0, 0, 0};
      load_refused    = 0;
      key_lost        = 0;
      release_refused = 0;
      overflow        = 0;
      key_lost_known  = 1;
      expect_bvalid   = 0;
      expect_rvalid   = 0;
      expect_awready  = 0;
    end else if (judge_cfg) begin
      if (s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready != expect_awready)
        fail($sformatf("s_axi_awready=%0b, expected %0b from the previous cfg cycle",
                       s_axi_awready, expect_awready));
      if (s_axi_arready != !s_axi_rvalid)
        fail($sformatf("s_axi_arready=%0b with rvalid=%0b", s_axi_arready, s_axi_rvalid));
      if (s_axi_bvalid != expect_bvalid)
        fail($sformatf("s_axi_bvalid=%0b, expected %0b", s_axi_bvalid, expect_bvalid));
      if (s_axi_rvalid != expect_rvalid)
        fail($sformatf("s_axi_rvalid=%0b, expected %0b", s_axi_rvalid, expect_rvalid));
      if (s_axi_bvalid && s_axi_bresp != expect_bresp)
        fail($sformatf("s_axi_bresp=%b, expected %b", s_axi_bresp, expect_bresp));
      if (s_axi_rvalid && s_axi_rresp != expect_rresp)
        fail($sformatf("s_axi_rresp=%b, expected %b", s_axi_rresp, expect_rresp));
      if (s_axi_rvalid && expect_rzero && s_axi_rdata != '0)
        fail($sformatf("unmapped read returned %h", s_axi_rdata));
      if (s_axi_rvalid && rdata_held && s_axi_rdata != held_rdata)
        fail("s_axi_rdata changed while the response waited");
    end

    if (!cfg_window) begin
      write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
      read_taken  = s_axi_arvalid && s_axi_arready;
      if (write_taken) begin
        expect_bresp     = mapped(s_axi_awaddr) ? OKAY : SLVERR;
        last_write_cycle = cur;
        apply_register_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      end
      if (read_taken) begin
        expect_rresp    = mapped(s_axi_araddr) ? OKAY : SLVERR;
        expect_rzero    = !mapped(s_axi_araddr) || s_axi_araddr == A_COMMAND;
        last_read_cycle = cur;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        last_rdata = s_axi_rdata;
        read_responses++;
      end
      rdata_held    = s_axi_rvalid && !s_axi_rready;
      held_rdata    = s_axi_rdata;
      // The readies are registered: both rise one cfg cycle after both
      // valids are seen with no response waiting, for that cycle only.
      expect_awready = s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      expect_bvalid = write_taken || (s_axi_bvalid && !s_axi_bready);
      expect_rvalid = read_taken || (s_axi_rvalid && !s_axi_rready);
    end else
      rdata_held = 0;

    cfg_window_q = cfg_window;
    cfg_pin_q    = cfg_rst_n;
  endfunction

  // ==========================================================================
  // Test-side tasks
  // ==========================================================================

  task automatic tick();
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic cfg_start();
    if (cur[0])
      tick();
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          check;
    logic [31:0] mask;
    string       what;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_issued    = 0;
  int           axi_finished  = 0;
  logic [31:0]  axi_data      = '0;
  logic [1:0]   axi_resp      = '0;

  // One process serves every request, so that the handshake code is built
  // once. Handshakes are judged in the second half of the cfg cycle, when the
  // combinational readies have settled.
  initial begin : axi_master
    axi_request_t request;
    forever begin
      tick();
      if (axi_requests.size() == 0 || cur[0])
        continue;
      request = axi_requests.pop_front();
      if (request.write) begin
        s_axi_awaddr  = request.addr;
        s_axi_wdata   = request.data;
        s_axi_wstrb   = request.strb;
        s_axi_awvalid = 1;
        s_axi_wvalid  = 1;
        s_axi_bready  = 1;
        forever begin
          tick();
          if (s_axi_awready && s_axi_wready)
            break;
          tick();
        end
        tick();
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        forever begin
          tick();
          if (s_axi_bvalid)
            break;
          tick();
        end
        axi_resp = s_axi_bresp;
      end else begin
        s_axi_araddr  = request.addr;
        s_axi_arvalid = 1;
        s_axi_rready  = 1;
        forever begin
          tick();
          if (s_axi_arready)
            break;
          tick();
        end
        tick();
        s_axi_arvalid = 0;
        forever begin
          tick();
          if (s_axi_rvalid)
            break;
          tick();
        end
        axi_data = s_axi_rdata;
        axi_resp = s_axi_rresp;
      end
      if (request.check && axi_resp != OKAY)
        fail($sformatf("%s: access to %h answered %b", request.what, request.addr, axi_resp));
      if (request.check && !request.write && (axi_data & request.mask) != (request.data & request.mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                       request.what, request.addr, axi_data, request.data, request.mask));
      axi_finished++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    int ticket;
    axi_requests.push_back('{1, addr, data, strb, 0, 32'h0, ""});
    axi_issued++;
    ticket = axi_issued;
    while (axi_finished < ticket)
      tick();
    resp = axi_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    axi_requests.push_back('{0, addr, 32'h0, 4'h0, 0, 32'h0, ""});
    axi_issued++;
    ticket = axi_issued;
    while (axi_finished < ticket)
      tick();
    data = axi_data;
    resp = axi_resp;
  endtask

  task automatic axi_checked(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] mask, input string what);
    int ticket;
    axi_requests.push_back('{write, addr, data, 4'hF, 1, mask, what});
    axi_issued++;
    ticket = axi_issued;
    while (axi_finished < ticket)
      tick();
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    axi_checked(1, addr, data, 32'h0, "register write");
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    axi_checked(0, addr, 32'h0, 32'h0, "register read");
    data = axi_data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    axi_checked(0, addr, value, mask, what);
  endtask

  function automatic logic [31:0] status_model();
    return (32'(key_state == KEY_READY) << S_KEY_VALID)
         | (32'(load_refused) << S_LOAD_REFUSED)
         | (32'(key_lost) << S_KEY_LOST)
         | (32'(release_refused) << S_REL_REFUSED)
         | (32'(overflow) << S_OVERFLOW)
         | (32'(1) << S_IDLE);
  endfunction

  // STATUS of a block with no work in flight
  task automatic expect_quiet_status(input string what);
    logic [31:0] mask = 32'hFFFF_FFFF;
    if (!key_lost_known)
      mask[S_KEY_LOST] = 0;
    expect_reg(A_STATUS, status_model(), mask, what);
  endtask

  task automatic expect_counts(input string what);
    expect_reg(A_SLOTS_USED,  32'(slots_allocated()), 32'hFFFF_FFFF, {what, ", SLOTS_USED"});
    expect_reg(A_CREDITS,     32'(credits),           32'hFFFF_FFFF, {what, ", CREDITS"});
    expect_reg(A_ERROR_COUNT, 32'(error_count),       32'hFFFF_FFFF, {what, ", ERROR_COUNT"});
  endtask

  // Writes COMMAND and polls STATUS until CMD_BUSY falls.
  task automatic command(input logic [31:0] value, output logic [31:0] status);
    longint written;
    write_reg(A_COMMAND, value);
    written = last_write_cycle + 1;
    forever begin
      read_reg(A_STATUS, status);
      if (!status[S_CMD_BUSY])
        break;
      if (last_read_cycle > written + CMD_LIMIT + READ_MARGIN)
        fail($sformatf("CMD_BUSY still high %0d cycles after the command", last_read_cycle - written));
    end
  endtask

  task automatic write_key(input logic [127:0] key);
    for (int i = 0; i < 4; i++)
      write_reg(A_KEY0 + 12'(4 * i), key[127-32*i -: 32]);
  endtask

  // Loads a key with the engine disabled and idle, and expects acceptance.
  task automatic load_key(input logic [127:0] key);
    logic [31:0] status;
    longint      written;
    write_key(key);
    if (load_refused)
      write_reg(A_STATUS, 32'(1) << S_LOAD_REFUSED);
    key_state = KEY_UNKNOWN;
    command(32'h1, status);
    written = last_write_cycle + 1;
    if (status[S_LOAD_REFUSED])
      fail("key load refused with the engine disabled and idle");
    while (!status[S_KEY_VALID]) begin
      if (last_read_cycle > written + CMD_LIMIT + READ_MARGIN)
        fail("KEY_VALID not set after an accepted key load");
      read_reg(A_STATUS, status);
    end
    use_keys(expand_key(key));
    key_alt_valid = 0;
    key_state     = KEY_READY;
  endtask

  task automatic set_enable(input bit enable);
    write_reg(A_CONTROL, 32'(enable));
  endtask

  task automatic reset_both(input int cycles);
    cfg_start();
    core_rst_n = 0;
    cfg_rst_n  = 0;
    ticks(cycles);
    cfg_start();
    core_rst_n = 1;
    cfg_rst_n  = 1;
    ticks(4);
  endtask

  task automatic bring_up(input logic [127:0] key);
    models_on = 1;
    reset_both(20);
    set_enable(0);
    load_key(key);
    set_enable(1);
  endtask

  task automatic queue_read(input logic [45:0] addr, input logic [63:0] version, input bit manual,
                            input int delay0, input int delay1, input bit exact0, input bit checked);
    read_queue.push_back('{addr, version, manual, delay0, delay1, exact0, checked});
  endtask

  task automatic queue_write(input logic [45:0] addr, input logic [63:0] version,
                             input logic [511:0] data, input int gap);
    write_queue.push_back('{addr, version, data, gap});
  endtask

  task automatic return_beat(input longint due, input bit exact, input int slot, input bit beat,
                             input logic [45:0] addr);
    returns.push_back('{due, exact, 0, 7'(slot), beat, 1, addr, '0});
  endtask

  task automatic inject_beat(input longint due, input int slot, input bit beat, input bit forced);
    returns.push_back('{due, 1, forced, 7'(slot), beat, 0, '0, random256()});
  endtask

  task automatic wait_until_granted(input int count, input int limit);
    longint start = cur;
    while (grants_total < count) begin
      tick();
      if (cur - start > limit)
        fail($sformatf("only %0d of %0d reads granted within %0d cycles", grants_total, count, limit));
    end
  endtask

  // Waits until the scheduler and DIMM side hold no work and no beat or line is in flight.
  task automatic drain(input int limit);
    longint start = cur;
    forever begin
      tick();
      if (read_queue.size() == 0 && !read_active && write_queue.size() == 0 && !write_active
          && returns.size() == 0 && in_flight.size() == 0 && buffered.size() == 0 && !wo_second
          && !write_in_line && (credit_hold || (credit_due.size() == 0 && credit_held == 0)) && credit_extra == 0)
        break;
      if (cur - start > limit)
        fail($sformatf("traffic did not drain within %0d cycles: reads %0d+%0d, writes %0d+%0d, returns %0d, beats %0d, lines %0d",
                       limit, read_queue.size(), read_active, write_queue.size(), write_active, returns.size(),
                       in_flight.size(), buffered.size()));
    end
    ticks(8);
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    longint start = cur;
    forever begin
      read_reg(A_STATUS, status);
      if (status[S_IDLE])
        break;
      if (cur - start > limit)
        fail("STATUS.IDLE not set with no traffic");
    end
  endtask

  task automatic print_latency();
    if (worst_latency >= 0)
      $display("FIGURE return_latency_cycles %0d", worst_latency);
  endtask

  task automatic pass();
    print_latency();
    $display("checked %0d pt_ beats (%0d in error), %0d grants, %0d reads, %0d lines written, %0d writes offered when idle",
             pt_beats, pt_errors, grants_total, reads_done, lines_out, idle_offers);
    if (test_name != "workload")
      $display("FIGURE cycles %0d", cur);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Shared sequences
  // --------------------------------------------------------------------------

  function automatic logic [127:0] random128();
    return {random64(), random64()};
  endfunction

  task automatic stop_traffic(input int limit);
    auto_reads  = 0;
    auto_writes = 0;
    drain(limit);
  endtask

  // Returns every manual read still held, both beats in random order at
  // random times, none earlier than the deadline.
  task automatic return_held(input int spread);
    grant_t  grant;
    longint  earliest;
    longint  first;
    longint  second;
    while (grants.size() > 0) begin
      grant    = grants.pop_front();
      earliest = grant.issue + DEADLINE > cur + 1 ? grant.issue + DEADLINE : cur + 1;
      first    = earliest + random_below(spread);
      second   = earliest + random_below(spread);
      return_beat(first,  0, grant.slot, 1'b0, grant.addr);
      return_beat(second, 0, grant.slot, 1'b1, grant.addr);
    end
  endtask

  task automatic fill_slots(input int count, input int limit);
    int target = grants_total + count;
    for (int i = 0; i < count; i++)
      queue_read(pool_addr(4096 + random_below(4096)), random64(), 1, 0, 0, 0, 1);
    wait_until_granted(target, limit);
  endtask

  // Waits for the grant of the read at the head of the queue and returns it.
  task automatic next_grant(input int limit, output grant_t grant);
    int previous = grants_total;
    wait_until_granted(previous + 1, limit);
    grant = grants.pop_back();
  endtask

  // --------------------------------------------------------------------------
  // Workload: sustained mixed traffic, then an idle window
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] value;
    int          first;
    int          last;
    real         interval;
    int          reads_timed;
    int          lines_timed;
    real         idle_start;
    real         idle_end;
    watchdog = 16000;
    bring_up(random128());
    read_reg(A_CAPABILITY, value);
    if (value != CAPABILITY_VALUE)
      fail($sformatf("CAPABILITY reads %h", value));
    $display("FIGURE round_units %0d", value[3:0]);

    pool_size   = 1024;
    auto_reads  = 1;
    auto_writes = 1;
    ticks(300);
    record_done = 1;
    reads_timed = reads_done;
    lines_timed = lines_out;
    ticks(2500);
    expect_reg(A_STATUS, 32'h1, 32'h43, "STATUS during sustained traffic");
    ticks(2500);
    record_done = 0;
    reads_timed = reads_done - reads_timed;
    lines_timed = lines_out - lines_timed;
    stop_traffic(1500);
    wait_idle(100);

    idle_start = $realtime;
    ticks(2200);
    idle_end = $realtime;
    expect_quiet_status("after the workload");
    expect_counts("after the workload");

    if (done_cycles.size() < 40)
      fail($sformatf("only %0d lines completed in the sustained window", done_cycles.size()));
    first    = done_cycles.size() / 10;
    last     = done_cycles.size() - 1 - done_cycles.size() / 10;
    // The order of completions repeats every ROUND_UNITS lines, so the
    // window spans a whole number of those groups.
    last     = first + (last - first) / int'(value[3:0]) * int'(value[3:0]);
    interval = real'(done_cycles[last] - done_cycles[first]) / real'(last - first);
    $display("FIGURE line_interval_cycles %0.2f", interval);
    $display("FIGURE keystream_late_lines %0d", late_lines);
    $display("FIGURE sustained_start_ns %0.3f", done_times[first]);
    $display("FIGURE sustained_end_ns %0.3f", done_times[last]);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE cycles %0d", cur);

    // one line every 40 / ROUND_UNITS cycles, reads and writes in turn
    if (interval > 1.02 * 40.0 / real'(value[3:0]))
      fail($sformatf("line interval %0.2f cycles with %0d round units", interval, value[3:0]));
    if (reads_timed < (reads_timed + lines_timed) * 2 / 5 || lines_timed < (reads_timed + lines_timed) * 2 / 5)
      fail($sformatf("%0d reads and %0d writes completed with both offered at full rate", reads_timed, lines_timed));
  endtask

  // --------------------------------------------------------------------------
  // Reads: out-of-order returns, all slots in use, slot reuse
  // --------------------------------------------------------------------------

  task automatic test_reads();
    grant_t grant;
    grant_t held [$];
    grant_t fresh;
    int     start;
    watchdog = 9000;
    bring_up(random128());

    // random return order, beat 1 first, interleaving
    pool_size     = 256;
    return_jitter = 40;
    auto_reads    = 1;
    ticks(500);
    stop_traffic(400);
    expect_counts("after out-of-order returns");

    // every slot allocated, one more read offered
    fill_slots(SLOTS, 3000);
    queue_read(pool_addr(9000), random64(), 1, 0, 0, 0, 1);
    ticks(40);
    expect_reg(A_SLOTS_USED, SLOTS, 32'hFFFF_FFFF, "all slots allocated");
    expect_quiet_status("all slots allocated");

    // free one slot at a time and check the waiting read takes exactly it
    held = grants;
    grants.delete();
    for (int k = 0; k < 6; k++) begin
      grant = held.pop_front();
      start = grants_total;
      return_beat(cur + 1, 1, grant.slot, k[0], grant.addr);
      return_beat(cur + 2 + k, 1, grant.slot, !k[0], grant.addr);
      wait_until_granted(start + 1, 200);
      fresh = grants[grants.size() - 1];
      if (fresh.slot != grant.slot)
        fail($sformatf("slot %0d granted, the only free slot is %0d", fresh.slot, grant.slot));
      queue_read(pool_addr(9001 + k), random64(), 1, 0, 0, 0, 1);
    end
    ticks(20);
    while (held.size() > 0)
      grants.push_back(held.pop_front());
    return_held(200);
    ticks(100);
    return_held(60);
    drain(1500);
    return_held(10);
    drain(400);
    expect_counts("after all slots were returned");
    expect_quiet_status("after all slots were returned");
  endtask

  // --------------------------------------------------------------------------
  // Writes: buffer full, credit use, drain order
  // --------------------------------------------------------------------------

  task automatic test_writes();
    longint sent;
    int     offers;
    watchdog = 9000;
    write_gap_max = 3;
    bring_up(random128());
    ticks(80);
    expect_reg(A_CREDITS, CREDIT_MAX, 32'hFFFF_FFFF, "credits after the grant");
    expect_quiet_status("credits granted");

    credit_extra = 1;
    ticks(10);
    if (!overflow)
      fail("bench: extra credit not counted as overflow");
    expect_quiet_status("one credit above CREDIT_MAX");
    expect_reg(A_CREDITS, CREDIT_MAX, 32'hFFFF_FFFF, "credits after the overflow");
    write_reg(A_STATUS, 32'(1) << S_OVERFLOW);
    expect_quiet_status("CREDIT_OVERFLOW cleared");

    // credits kept by the DIMM side until the buffer is full
    credit_hold = 1;
    for (int i = 0; i < 2 * BUFFER_LINES; i++)
      queue_write(pool_addr(i), random64(), random512(), random_below(4));
    sent = cur;
    while (lines_accepted < 2 * BUFFER_LINES || lines_out < CREDIT_MAX) begin
      tick();
      if (cur - sent > 3000)
        fail($sformatf("%0d lines accepted and %0d sent with credits held", lines_accepted, lines_out));
    end
    queue_write(pool_addr(500), random64(), random512(), 0);
    ticks(60);
    if (lines_held != BUFFER_LINES || lines_accepted != 2 * BUFFER_LINES)
      fail($sformatf("%0d lines held with the buffer full", lines_held));
    expect_counts("buffer full");
    expect_quiet_status("buffer full");
    drop_write = 1;
    ticks(10);

    // a single credit is used within three cycles
    for (int k = 0; k < 4; k++) begin
      credit_release = 1;
      tick();
      sent = last_credit_cycle;
      ticks(6);
      if (last_wo_start <= sent || last_wo_start > sent + CREDIT_USE)
        fail($sformatf("credit of cycle %0d used at cycle %0d", sent, last_wo_start));
      ticks(4);
    end

    // back-to-back lines, then every credit back
    write_gap_max = 0;
    for (int i = 0; i < 20; i++)
      queue_write(pool_addr(600 + i), random64(), random512(), 0);
    ticks(100);
    credit_hold = 0;
    drain(2000);
    ticks(20);
    if (lines_out != lines_accepted)
      fail($sformatf("%0d lines accepted, %0d wq_done pulses", lines_accepted, lines_out));
    expect_counts("after the drain");
    expect_quiet_status("after the drain");

    // single lines to an idle engine
    // Every second line is offered 0 to 3 cycles after the wq_done of the
    // line ahead. The others are offered 0 to 35 cycles after the line ahead
    // was taken, so their first cycle of wq_valid also falls before and on
    // its wq_done.
    offers = idle_offers;
    for (int k = 0; k < 72; k++) begin
      int taken = lines_accepted;
      queue_write(pool_addr(700 + k), random64(), random512(), k % 3);
      sent = cur;
      while (lines_accepted == taken) begin
        tick();
        if (cur - sent > 200)
          fail("line offered to an idle engine not taken within 200 cycles");
      end
      if (k[0])
        ticks(k / 2 % 36);
      else begin
        while (lines_waiting() > 0)
          tick();
        ticks(k / 2 % 4);
      end
    end
    drain(500);
    if (idle_offers - offers < 24)
      fail($sformatf("bench: only %0d writes offered to an idle engine", idle_offers - offers));
    expect_counts("after the single lines");
    expect_quiet_status("after the single lines");
  endtask

  // --------------------------------------------------------------------------
  // Errors: free, early, repeated and lost beats, software release
  // --------------------------------------------------------------------------

  task automatic test_errors();
    grant_t      grant;
    grant_t      early;
    logic [31:0] status;
    int          lost_slot;
    watchdog = 12000;
    bring_up(random128());

    // beat for a free slot
    inject_beat(cur + 2, 5, 1'b0, 0);
    ticks(12);
    expect_counts("beat for a free slot");

    // early beat 0, beat 1 after the deadline
    queue_read(pool_addr(1), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    return_beat(grant.issue + 70, 1, grant.slot, 1'b1, grant.addr);

    // repeated beat 0
    queue_read(pool_addr(2), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    return_beat(grant.issue + 64, 1, grant.slot, 1'b0, grant.addr);
    return_beat(grant.issue + 67, 1, grant.slot, 1'b0, grant.addr);
    return_beat(grant.issue + 72, 1, grant.slot, 1'b1, grant.addr);

    // early beat 1, then repeated
    queue_read(pool_addr(3), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
    return_beat(grant.issue + 69, 1, grant.slot, 1'b1, grant.addr);
    return_beat(grant.issue + 75, 1, grant.slot, 1'b0, grant.addr);
    drain(400);
    if (error_count != 5)
      fail($sformatf("bench: %0d error beats counted, 5 planned", error_count));
    expect_counts("free, early and repeated beats");
    write_reg(A_ERROR_COUNT, 32'h0);
    expect_counts("ERROR_COUNT cleared");

    // lost beat 1
    queue_read(pool_addr(4), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    lost_slot = grant.slot;
    return_beat(grant.issue + 64, 1, grant.slot, 1'b0, grant.addr);
    drain(200);
    expect_counts("lost beat");

    // release refused while enabled
    command(32'h2 | (32'(lost_slot) << 8), status);
    release_refused = 1;
    expect_quiet_status("release while enabled");
    expect_counts("release while enabled");
    write_reg(A_STATUS, 32'(1) << S_REL_REFUSED);

    // release refused while beats arrive
    set_enable(0);
    wait_idle(200);
    for (int i = 0, s = 0; i < 50; i++) begin
      while (slot_alloc[s % SLOTS])
        s++;
      inject_beat(cur + 4 + i, s % SLOTS, i[0], 0);
      s++;
    end
    ticks(12);
    command(32'h2 | (32'(lost_slot) << 8), status);
    release_refused = 1;
    drain(200);
    expect_quiet_status("release with beats on rr_");
    expect_counts("release with beats on rr_");
    write_reg(A_STATUS, 32'(1) << S_REL_REFUSED);
    write_reg(A_ERROR_COUNT, 32'h0);

    // release accepted when disabled and idle, then a release of a free slot
    wait_idle(200);
    command(32'h2 | (32'(lost_slot) << 8), status);
    slot_alloc[lost_slot]   = 0;
    slot_free_lo[lost_slot] = cur;
    expect_quiet_status("release accepted");
    expect_counts("release accepted");
    command(32'h2 | (32'(7) << 8), status);
    expect_quiet_status("release of a free slot");
    expect_counts("release of a free slot");
    set_enable(1);

    // both beats early with every other slot held
    fill_slots(SLOTS - 1, 3000);
    queue_read(pool_addr(20), random64(), 1, 0, 0, 0, 1);
    next_grant(200, early);
    return_beat(cur + 1, 1, early.slot, 1'b1, early.addr);
    return_beat(cur + 2, 1, early.slot, 1'b0, early.addr);
    queue_read(pool_addr(21), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    if (grant.slot != early.slot)
      fail($sformatf("slot %0d granted, the only free slot is %0d", grant.slot, early.slot));
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    return_beat(cur + 2, 1, grant.slot, 1'b1, grant.addr);
    queue_read(pool_addr(22), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    if (grant.slot != early.slot)
      fail($sformatf("slot %0d granted, the only free slot is %0d", grant.slot, early.slot));
    grants.push_back(grant);
    return_held(100);
    drain(1500);
    expect_counts("after the early lines");
    expect_quiet_status("after the early lines");
  endtask

  // --------------------------------------------------------------------------
  // Deadline: reads at the 64-cycle return with writes arriving late
  // --------------------------------------------------------------------------

  task automatic test_deadline();
    int target;
    watchdog = 60000;
    pool_size = 1024;
    bring_up(random128());
    ticks(80);
    for (int k = 0; k < 8; k++) begin
      wait_idle(200);
      target = reads_done + 5;
      for (int i = 0; i < 5; i++)
        if (k[0])
          queue_read(pool_addr(2000 + 8 * k + i), random64(), 0, DEADLINE + 1, DEADLINE, 1, 1);
        else
          queue_read(pool_addr(2000 + 8 * k + i), random64(), 0, DEADLINE, DEADLINE + 1, 1, 1);
      ticks(k % 4);
      auto_writes = 1;
      while (reads_done < target)
        tick();
      stop_traffic(1500);
    end

    // beat 0 swept across the keystream write
    // From an idle engine, each read's beat 0 returns one cycle later than
    // the last, so the sweep finds the first cycle in which its keystream is
    // complete.
    for (int delay = 8; delay < 28; delay++) begin
      grant_t grant;
      int     errors_before;
      wait_idle(200);
      errors_before = error_count;
      queue_read(pool_addr(2100 + delay), random64(), 1, 0, 0, 0, 1);
      next_grant(200, grant);
      return_beat(grant.issue + delay, 1, grant.slot, 1'b0, grant.addr);
      return_beat(grant.issue + DEADLINE, 1, grant.slot, 1'b1, grant.addr);
      drain(200);
      if ((error_count - errors_before) != ((delay < IDLE_KEYSTREAM) ? 1 : 0))
        fail($sformatf("beat 0 returned %0d cycles after issue from idle: %0d errors, keystream is complete from %0d",
                       delay, error_count - errors_before, IDLE_KEYSTREAM));
    end

    // early beats on every slot under load
    // One beat of each read returns early while the other is held until all
    // 128 slots are taken, so every slot sees its own early beat while other
    // slots' keystream is being written. Beat 0 returns before any of its
    // chunks can be complete. Beat 1 is swept from 8 to 63 cycles after
    // issue in steps of 7, so each slot meets the span between the writes of
    // its chunks 2 and 3 in one of the passes.
    for (int pass = 0; pass < 9; pass++) begin
      grant_t held [$];
      grant_t grant;
      int     errors_before;
      bit     late_beat;
      wait_idle(200);
      errors_before = error_count;
      late_beat     = (pass > 0);
      for (int i = 0; i < 128; i++)
        queue_read(pool_addr(2200 + 128 * pass + i), random64(), 1, 0, 0, 0, 1);
      for (int i = 0; i < 128; i++) begin
        next_grant(400, grant);
        if (late_beat)
          return_beat(grant.issue + 8 + (i + 7 * pass) % 56, 0, grant.slot, 1'b1, grant.addr);
        else
          return_beat(grant.issue + IDLE_KEYSTREAM - 4, 1, grant.slot, 1'b0, grant.addr);
        held.push_back(grant);
      end
      foreach (held[i])
        return_beat(cur + 2 * IDLE_KEYSTREAM + i, 1, held[i].slot, !late_beat, held[i].addr);
      drain(800);
      if (!late_beat && (error_count - errors_before) != 128)
        fail($sformatf("%0d of 128 early beats left with pt_error", error_count - errors_before));
    end

    chunk_window_sweep();
    expect_counts("after the deadline rounds");
    expect_quiet_status("after the deadline rounds");
  endtask

  // Returns both beats of a held read, one cycle apart, once it is old
  // enough to decrypt.
  task automatic release_held(input grant_t grant, input longint earliest, input bit exact);
    longint due = grant.issue + DEADLINE > earliest ? grant.issue + DEADLINE : earliest;
    return_beat(due,     exact, grant.slot, 1'b0, grant.addr);
    return_beat(due + 1, exact, grant.slot, 1'b1, grant.addr);
  endtask

  // Beat 1 inside the chunk 2 to chunk 3 gap, on every slot
  // Every slot holds a read, so each new read is given the one slot that the
  // bench has just freed. A lead read from idle writes chunks 0 to 2 on
  // consecutive cycles and chunk 3 one unit period later, at issue + 23. The
  // target read is offered 19 cycles after the lead, when the units are free
  // again, so its chunks follow the same timing and the lead's chunk 3 lands
  // in its fourth cycle. Beat 1 of the target at issue + 18, or + 20 in the
  // second pass, then finds chunk 2 complete and chunk 3 not yet written.
  // The interface does not fix that write, so the beat is judged as any
  // early beat and its data is checked if it decrypts.
  localparam int TARGET_DELAY = 19;
  localparam int WINDOW_BEAT  = 18;

  task automatic chunk_window_sweep();
    grant_t held [SLOTS];
    grant_t grant;
    grant_t lead;
    int     spare;
    wait_idle(200);
    fill_slots(SLOTS, 3000);
    while (grants.size() > 0) begin
      grant = grants.pop_front();
      held[grant.slot] = grant;
    end

    spare = SLOTS - 1;
    release_held(held[spare], cur + 1, 1);
    for (int pass = 0; pass < 2; pass++)
      for (int target = 0; target < SLOTS; target++) begin
        // lead read into the spare slot
        queue_read(pool_addr(3400 + SLOTS * pass + target), random64(), 1, 0, 0, 0, 1);
        next_grant(400, lead);
        if (lead.slot != spare)
          fail($sformatf("slot %0d granted, the only free slot is %0d", lead.slot, spare));
        held[spare] = lead;

        // target read into the freed slot
        release_held(held[target], cur + 1, 1);
        while (cur < lead.issue + TARGET_DELAY)
          tick();
        queue_read(pool_addr(3700 + SLOTS * pass + target), random64(), 1, 0, 0, 0, 1);
        next_grant(400, grant);
        if (grant.slot != target)
          fail($sformatf("slot %0d granted, the only free slot is %0d", grant.slot, target));
        return_beat(grant.issue + WINDOW_BEAT + 2 * pass,     1, grant.slot, 1'b1, grant.addr);
        return_beat(grant.issue + WINDOW_BEAT + 2 * pass + 1, 1, grant.slot, 1'b0, grant.addr);
        spare = target;
      end

    for (int s = 0; s < SLOTS; s++)
      if (s != spare)
        release_held(held[s], cur + 1 + 2 * s, 0);
    drain(1500);
  endtask

  // --------------------------------------------------------------------------
  // Read of a line still in the write buffer
  // --------------------------------------------------------------------------

  task automatic test_buffered_read();
    logic [45:0]  addr;
    logic [63:0]  version;
    int           target;
    watchdog = 5000;
    credit_hold = 1;
    bring_up(random128());
    addr    = pool_addr(77);
    version = random64();
    queue_write(addr, version, random512(), 0);
    ticks(60);
    if (lines_out != 0 || buffered.size() != 1)
      fail("bench: line not held in the buffer");

    // against the ordering rule: only its timing is checked
    queue_read(addr, version, 0, DEADLINE, DEADLINE + 3, 0, 0);
    queue_write(pool_addr(78), random64(), random512(), 2);
    ticks(90);

    credit_release = 1;
    while (lines_out < 1)
      tick();
    target = reads_done + 1;
    queue_read(addr, version, 0, DEADLINE + 2, DEADLINE, 0, 1);
    ticks(10);
    credit_release = 1;
    while (reads_done < target)
      tick();
    if (lines_out != 2)
      fail("bench: second line not sent");

    // a second write of the line after the read, then its read
    version = random64();
    queue_write(addr, version, random512(), 1);
    credit_release = 1;
    while (lines_out < 3)
      tick();
    target = reads_done + 1;
    queue_read(addr, version, 0, DEADLINE, DEADLINE + 1, 1, 1);
    while (reads_done < target)
      tick();
    credit_hold = 0;
    drain(500);
    expect_counts("after the buffered reads");
    expect_quiet_status("after the buffered reads");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic core_pulse(input int cycles);
    core_rst_n = 0;
    ticks(cycles);
    core_rst_n = 1;
  endtask

  task automatic test_core_reset();
    logic [127:0] key;
    logic [31:0]  status;
    longint       start;
    watchdog = 9000;
    key = random128();
    pool_size = 64;
    write_gap_max = 2;
    bring_up(key);
    auto_reads  = 1;
    auto_writes = 1;
    ticks(700);

    // lines held in the buffer and a line between its beats when the reset comes
    credit_hold = 1;
    ticks(150);
    auto_writes = 0;
    while (write_active)
      tick();
    queue_write(pool_addr(900), random64(), random512(), 40);
    while (!write_in_line)
      tick();
    if (buffered.size() < 4)
      fail("bench: too few lines buffered before the core reset");
    credit_hold = 0;

    // pin low in cycles start to start+15, window start+1 to start+16
    start = cur;
    inject_beat(start + 3, 9, 1'b0, 1);
    inject_beat(start + 16, 10, 1'b1, 1);
    inject_beat(start + 17, 3, 1'b1, 1);
    credit_forced = '{start + 2, start + 9, start + 16};
    fork
      core_pulse(16);
      begin
        ticks(1);
        write_reg(A_COMMAND, 32'h1);
        read_reg(A_STATUS, status);
        if (!status[S_CORE_RESET] || !status[S_KEY_LOST] || status[S_KEY_VALID])
          fail($sformatf("STATUS %h in the core reset window", status));
      end
    join
    if (last_read_cycle >= start + 16)
      fail("bench: STATUS read after the core reset window");
    load_refused = 1;
    auto_writes  = 1;
    ticks(2);
    if (core_window_start != start + 1 || core_window_end != start + 16)
      fail("bench: core reset window misplaced");
    ticks(100);
    expect_quiet_status("after the core reset");
    expect_counts("after the core reset");
    expect_reg(A_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL kept through a core reset");
    for (int i = 0; i < 4; i++)
      expect_reg(A_KEY0 + 12'(4 * i), key[127-32*i -: 32], 32'hFFFF_FFFF, "KEY kept through a core reset");

    // a load with the engine enabled is refused
    command(32'h1, status);
    load_refused = 1;
    expect_quiet_status("key load while enabled after a core reset");
    ticks(40);

    set_enable(0);
    load_key(key);
    write_reg(A_STATUS, (32'(1) << S_KEY_LOST) | (32'(1) << S_LOAD_REFUSED));
    set_enable(1);
    ticks(700);
    stop_traffic(1500);
    expect_quiet_status("after recovery");
    expect_counts("after recovery");
  endtask

  // --------------------------------------------------------------------------
  // Cfg reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_cfg_reset();
    logic [31:0] value;
    longint      taken;
    int          responses;
    watchdog = 8000;
    pool_size = 64;
    write_gap_max = 2;
    bring_up(random128());
    write_reg(A_KEY0 + 12'h4, 32'h1234_5678);

    // sticky bits and a count that the window must clear
    credit_extra = 1;
    inject_beat(cur + 3, 100, 1'b0, 0);
    ticks(10);
    command(32'h1, value);
    load_refused = 1;
    expect_quiet_status("sticky bits before the cfg reset");
    expect_counts("before the cfg reset");

    auto_reads  = 1;
    auto_writes = 1;
    ticks(600);

    // a line whose beat 0 is taken just before the window
    auto_writes = 0;
    while (write_active)
      tick();
    queue_write(pool_addr(700), random64(), random512(), 40);
    while (!write_in_line)
      tick();

    // a write and a read whose responses wait across the window
    cfg_start();
    s_axi_awaddr  = A_KEY0 + 12'h8;
    s_axi_wdata   = 32'hdead_beef;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_bready  = 0;
    s_axi_araddr  = A_KEY0 + 12'h4;
    s_axi_arvalid = 1;
    s_axi_rready  = 0;
    taken = last_write_cycle;
    while (last_write_cycle == taken)
      ticks(2);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    while (!s_axi_rvalid)
      ticks(2);
    s_axi_arvalid = 0;
    ticks(4);
    if (!s_axi_bvalid || !s_axi_rvalid)
      fail("bench: responses not waiting");

    // new requests held through the window are taken in the first cycle after it
    s_axi_awaddr  = A_KEY0 + 12'h8;
    s_axi_wdata   = 32'h0bad_cafe;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    s_axi_bready  = 1;
    s_axi_araddr  = A_CONTROL;
    s_axi_arvalid = 1;
    s_axi_rready  = 1;
    cfg_rst_n = 0;
    ticks(16);
    cfg_rst_n = 1;
    taken     = last_write_cycle;
    responses = read_responses;
    while (last_write_cycle == taken || last_read_cycle <= cfg_window_start)
      tick();
    // The read is taken in the first cfg cycle after the window, and the
    // write, whose readies are registered, in the second.
    if (last_write_cycle != cfg_window_end + 4 || last_read_cycle != cfg_window_end + 2)
      fail($sformatf("AXI requests taken at cycles %0d and %0d, window ended at %0d",
                     last_write_cycle, last_read_cycle, cfg_window_end));
    tick();
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    while (read_responses == responses)
      tick();
    if (last_rdata != 32'h0)
      fail($sformatf("CONTROL reads %h after the cfg reset", last_rdata));
    ticks(4);

    // in-flight work completes, nothing new is taken
    ticks(200);
    drop_read  = 1;
    drop_write = 1;
    stop_traffic(1500);
    expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the cfg reset");
    expect_reg(A_KEY0, 32'h0, 32'hFFFF_FFFF, "KEY0 after the cfg reset");
    expect_reg(A_KEY0 + 12'h4, 32'h0, 32'hFFFF_FFFF, "KEY1 after the cfg reset");
    expect_reg(A_KEY0 + 12'h8, 32'h0bad_cafe, 32'hFFFF_FFFF, "KEY2 written after the cfg reset");
    expect_reg(A_KEY0 + 12'hC, 32'h0, 32'hFFFF_FFFF, "KEY3 after the cfg reset");
    expect_quiet_status("after the cfg reset");
    expect_counts("after the cfg reset");

    // resume with the kept key
    set_enable(1);
    auto_reads  = 1;
    auto_writes = 1;
    ticks(600);
    stop_traffic(1500);
    expect_quiet_status("after resuming");
    expect_counts("after resuming");
  endtask

  // --------------------------------------------------------------------------
  // Resets: random start, resets against commands, overlapping resets
  // --------------------------------------------------------------------------

  task automatic randomize_inputs();
    core_rst_n    = 1;
    cfg_rst_n     = 1;
    ri_valid      = random64()[0];
    ri_addr       = random64()[45:0];
    ri_version    = random64();
    wq_valid      = random64()[0];
    wq_last       = random64()[0];
    wq_addr       = random64()[45:0];
    wq_version    = random64();
    wq_data       = random256();
    rr_valid      = random64()[0];
    rr_beat       = random64()[0];
    rr_slot       = random64()[6:0];
    rr_data       = random256();
    cr_return     = random64()[0];
    s_axi_awvalid = random64()[0];
    s_axi_awaddr  = random64()[11:0] & 12'h03C;
    s_axi_wvalid  = random64()[0];
    s_axi_wdata   = random64()[31:0];
    s_axi_wstrb   = random64()[3:0];
    s_axi_bready  = random64()[0];
    s_axi_arvalid = random64()[0];
    s_axi_araddr  = random64()[11:0];
    s_axi_rready  = random64()[0];
  endtask

  task automatic quiet_inputs();
    ri_valid      = 0;
    wq_valid      = 0;
    rr_valid      = 0;
    cr_return     = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    s_axi_bready  = 0;
    s_axi_rready  = 0;
  endtask

  // Starts a reset of the chosen kind a number of cycles after a command write is taken.
  task automatic command_against_reset(input logic [31:0] value, input bit cfg_kind, input int offset);
    longint previous = last_write_cycle;
    fork
      begin
        logic [1:0] resp;
        axi_write(A_COMMAND, value, 4'hF, resp);
      end
      begin
        while (last_write_cycle == previous)
          tick();
        ticks(offset);
        if (cfg_kind) begin
          cfg_start();
          cfg_rst_n = 0;
          ticks(16);
          cfg_rst_n = 1;
        end else
          core_pulse(16);
      end
    join
    s_axi_bready = 1;
    ticks(6);
  endtask

  task automatic wait_command_done();
    logic [31:0] status;
    longint start = cur;
    forever begin
      read_reg(A_STATUS, status);
      if (!status[S_CMD_BUSY])
        break;
      if (cur - start > CMD_LIMIT + 8)
        fail("CMD_BUSY stuck after a reset");
    end
  endtask

  // One read returned at the deadline, to tell which key is in use.
  task automatic probe_key();
    int target = reads_done + 1;
    set_enable(1);
    queue_read(pool_addr(random_below(1024)), random64(), 0, DEADLINE, DEADLINE + 1, 1, 1);
    while (reads_done < target)
      tick();
    if (key_alt_valid)
      fail("bench: key not resolved by the probe read");
    set_enable(0);
    drain(100);
  endtask

  task automatic make_lost_slot(output int slot);
    grant_t grant;
    set_enable(1);
    queue_read(pool_addr(random_below(1024)), random64(), 1, 0, 0, 0, 1);
    next_grant(200, grant);
    grants.delete();
    slot = grant.slot;
    return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
    set_enable(0);
    drain(100);
    wait_idle(100);
  endtask

  task automatic test_resets();
    logic [127:0] key_a;
    logic [127:0] key_b;
    logic [31:0]  value;
    int           slot;
    watchdog = 26000;
    key_a = random128();
    key_b = random128();

    // random inputs before any reset
    models_on = 0;
    repeat (40) begin
      tick();
      randomize_inputs();
    end
    tick();
    quiet_inputs();
    models_on = 1;
    reset_both(16);
    ticks(70);
    expect_reg(A_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY after a random start");
    expect_quiet_status("after a random start");
    expect_counts("after a random start");
    load_key(key_a);

    // key load against a core reset
    for (int offset = 0; offset < 26; offset++) begin
      write_key(key_b);
      command_against_reset(32'h1, 0, offset);
      wait_command_done();
      write_reg(A_STATUS, 32'hFF);
      expect_quiet_status("after a key load cut by a core reset");
      set_enable(1);
      ticks(30);
      expect_reg(A_STATUS, 32'h0, 32'h1, "KEY_VALID long after a key load cut by a core reset");
      set_enable(0);
      load_key(key_a);
    end
    ticks(70);
    expect_quiet_status("after the core reset loop");
    expect_counts("after the core reset loop");

    // key load against a cfg reset: either key may be in use afterwards
    for (int offset = 0; offset < 26; offset += 2) begin
      write_key(key_b);
      command_against_reset(32'h1, 1, offset);
      wait_command_done();
      value = 0;
      while (!value[S_KEY_VALID]) begin
        read_reg(A_STATUS, value);
        if (cur - cfg_window_end > 60)
          fail("KEY_VALID clear after a cfg reset");
      end
      key_state     = KEY_READY;
      keys_alt      = expand_key(key_b);
      key_alt_valid = keys_alt != keys_now;
      probe_key();
      expect_reg(A_KEY0, 32'h0, 32'hFFFF_FFFF, "KEY0 after a cfg reset");
      write_key(key_a);
      load_key(key_a);
    end

    // slot release against both kinds of reset
    for (int offset = 0; offset < 26; offset += 2) begin
      bit cfg_kind = offset % 4 == 2;
      make_lost_slot(slot);
      command_against_reset(32'h2 | (32'(slot) << 8), cfg_kind, offset);
      wait_command_done();
      read_reg(A_SLOTS_USED, value);
      if (value > 1 || (value == 1 && !cfg_kind))
        fail($sformatf("SLOTS_USED %0d after a release cut by a %s reset", value, cfg_kind ? "cfg" : "core"));
      write_reg(A_STATUS, 32'hFF);
      if (value == 1) begin
        command(32'h2 | (32'(slot) << 8), value);
        if (value[S_REL_REFUSED])
          fail("release refused with the engine disabled and idle");
      end
      slot_alloc[slot]   = 0;
      slot_free_lo[slot] = cur;
      if (key_state != KEY_READY) begin
        set_enable(0);
        load_key(key_a);
      end
      expect_counts("after a release cut by a reset");
    end

    // overlapping resets in mid-traffic
    pool_size = 64;
    for (int order = 0; order < 3; order++) begin
      set_enable(1);
      auto_reads  = 1;
      auto_writes = 1;
      ticks(300 + 7 * order);
      cfg_start();
      case (order)
        0: begin
          core_rst_n = 0;
          cfg_rst_n  = 0;
          ticks(20);
          core_rst_n = 1;
          cfg_rst_n  = 1;
        end
        1: begin
          core_rst_n = 0;
          ticks(4);
          cfg_rst_n = 0;
          ticks(16);
          cfg_rst_n = 1;
          ticks(3);
          core_rst_n = 1;
        end
        default: begin
          cfg_rst_n = 0;
          ticks(5);
          core_rst_n = 0;
          ticks(16);
          core_rst_n = 1;
          ticks(3);
          cfg_start();
          cfg_rst_n = 1;
        end
      endcase
      ticks(90);
      expect_quiet_status("after overlapping resets");
      expect_counts("after overlapping resets");
      write_key(key_a);
      load_key(key_a);
      set_enable(1);
      ticks(400);
      stop_traffic(1500);
      set_enable(0);
    end
    expect_quiet_status("after the reset tests");
    expect_counts("after the reset tests");
  endtask

  // --------------------------------------------------------------------------
  // Registers and key loads
  // --------------------------------------------------------------------------

  task automatic expect_response(input logic [11:0] addr, input bit write, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    if (write)
      axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
    else
      axi_read(addr, data, resp);
    if (resp != expected)
      fail($sformatf("%s of %h answered %b", write ? "write" : "read", addr, resp));
    if (!write && data != 0 && (!mapped(addr) || addr == A_COMMAND))
      fail($sformatf("read of %h returned %h", addr, data));
  endtask

  // Drives the AXI pins directly, so the master must be idle.
  task automatic axi_corners();
    longint taken;
    longint write_taken;
    int     responses;
    cfg_start();

    // awvalid alone, then wvalid
    s_axi_awaddr  = A_KEY0;
    s_axi_wdata   = 32'h1111_2222;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1;
    s_axi_awvalid = 1;
    taken = last_write_cycle;
    ticks(6);
    if (last_write_cycle != taken)
      fail("write taken with wvalid low");
    s_axi_wvalid = 1;
    while (last_write_cycle == taken)
      ticks(2);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    ticks(4);

    // wvalid alone, then awvalid
    s_axi_awaddr = A_KEY0 + 12'h4;
    s_axi_wdata  = 32'h3333_4444;
    s_axi_wvalid = 1;
    taken = last_write_cycle;
    ticks(6);
    if (last_write_cycle != taken)
      fail("write taken with awvalid low");
    s_axi_awvalid = 1;
    while (last_write_cycle == taken)
      ticks(2);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    ticks(4);

    // a waiting write response holds off the next write
    s_axi_bready  = 0;
    s_axi_awaddr  = A_KEY0 + 12'h8;
    s_axi_wdata   = 32'h5555_6666;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    taken = last_write_cycle;
    while (last_write_cycle == taken)
      ticks(2);
    s_axi_awaddr = A_KEY0 + 12'hC;
    s_axi_wdata  = 32'h7777_8888;
    taken = last_write_cycle;
    ticks(8);
    if (last_write_cycle != taken)
      fail("write taken while a write response waited");
    s_axi_bready = 1;
    while (last_write_cycle == taken)
      ticks(2);
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    ticks(4);

    // a waiting read response holds off the next read, and a write goes alongside
    s_axi_rready  = 0;
    s_axi_araddr  = A_KEY0;
    s_axi_arvalid = 1;
    responses = read_responses;
    taken = last_read_cycle;
    while (last_read_cycle == taken)
      ticks(2);
    s_axi_araddr = A_KEY0 + 12'h4;
    taken = last_read_cycle;
    s_axi_awaddr  = A_KEY0 + 12'hC;
    s_axi_wdata   = 32'h9999_aaaa;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    write_taken = last_write_cycle;
    for (int i = 0; last_write_cycle == write_taken; i++) begin
      if (i == 6)
        fail("write held off by a waiting read response");
      ticks(2);
    end
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    ticks(6);
    if (last_read_cycle != taken)
      fail("read taken while a read response waited");
    s_axi_rready  = 1;
    while (last_read_cycle == taken)
      ticks(2);
    s_axi_arvalid = 0;
    while (read_responses < responses + 2)
      ticks(2);
    if (last_rdata != 32'h3333_4444)
      fail($sformatf("KEY1 reads %h after the held read", last_rdata));
    ticks(4);
    for (int i = 0; i < 4; i++)
      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY after the AXI corner cases");
  endtask

  task automatic check_data_with_key(input int count);
    int target = reads_done + count;
    for (int i = 0; i < count; i++)
      queue_read(pool_addr(random_below(1024)), random64(), 0, DEADLINE + i, DEADLINE + 2 * i + 1, 0, 1);
    while (reads_done < target)
      tick();
  endtask

  task automatic test_registers();
    logic [31:0]  status;
    logic [1:0]   resp;
    logic [127:0] key_c;
    int           lost;
    watchdog = 12000;
    models_on = 1;
    reset_both(20);
    ticks(80);

    // reset values
    expect_reg(A_CAPABILITY,  CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY");
    expect_reg(A_CONTROL,     32'h0,            32'hFFFF_FFFF, "CONTROL reset value");
    expect_reg(A_COMMAND,     32'h0,            32'hFFFF_FFFF, "COMMAND reset value");
    expect_reg(A_STATUS,      32'h40,           32'hFFFF_FFFF, "STATUS reset value");
    for (int i = 0; i < 4; i++)
      expect_reg(A_KEY0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "KEY reset value");
    expect_reg(A_ERROR_COUNT, 32'h0,            32'hFFFF_FFFF, "ERROR_COUNT reset value");
    expect_reg(A_SLOTS_USED,  32'h0,            32'hFFFF_FFFF, "SLOTS_USED reset value");
    expect_reg(A_CREDITS,     CREDIT_MAX,       32'hFFFF_FFFF, "CREDITS after the grant");

    // read-only and reserved bits
    write_reg(A_CAPABILITY, 32'h0);
    expect_reg(A_CAPABILITY, CAPABILITY_VALUE, 32'hFFFF_FFFF, "CAPABILITY after a write");
    write_reg(A_CONTROL, 32'hFFFF_FFFE);
    expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reserved bits");
    axi_write(A_CONTROL, 32'hFFFF_FFFF, 4'hE, resp);
    expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL byte 0 not selected");
    axi_write(A_CONTROL, 32'h0000_0001, 4'h1, resp);
    expect_reg(A_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL.ENABLE set");
    ticks(20);
    write_reg(A_CONTROL, 32'h0);
    expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL.ENABLE cleared");
    write_reg(A_COMMAND, 32'h0);
    expect_reg(A_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND reads zero");
    write_reg(A_SLOTS_USED, 32'hFF);
    write_reg(A_CREDITS, 32'h0);
    expect_reg(A_SLOTS_USED, 32'h0, 32'hFFFF_FFFF, "SLOTS_USED after a write");
    expect_reg(A_CREDITS, CREDIT_MAX, 32'hFFFF_FFFF, "CREDITS after a write");
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    expect_quiet_status("STATUS after writing ones");

    // key registers with byte strobes
    for (int i = 0; i < 4; i++) begin
      axi_write(A_KEY0 + 12'(4 * i), 32'hA5C3_5A3C ^ 32'(i), 4'hF, resp);
      axi_write(A_KEY0 + 12'(4 * i), 32'hFFFF_FFFF, 4'(5 << (i % 2)), resp);
      axi_write(A_KEY0 + 12'(4 * i), 32'h0, 4'h0, resp);
      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY with byte strobes");
    end

    // unmapped addresses
    expect_response(12'h02C, 0, SLVERR);
    expect_response(12'h02C, 1, SLVERR);
    expect_response(12'h030, 0, SLVERR);
    expect_response(12'h100, 1, SLVERR);
    expect_response(12'h800, 0, SLVERR);
    expect_response(12'hFFC, 1, SLVERR);
    expect_response(12'hFFC, 0, SLVERR);
    expect_response(A_COMMAND, 0, OKAY);
    expect_reg(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after unmapped writes");
    for (int i = 0; i < 4; i++)
      expect_reg(A_KEY0 + 12'(4 * i), key_regs[i], 32'hFFFF_FFFF, "KEY after unmapped writes");
    axi_corners();

    // ERROR_COUNT counts and any write clears it
    for (int i = 0; i < 3; i++)
      inject_beat(cur + 3 + 2 * i, 40 + i, i[0], 0);
    ticks(20);
    expect_reg(A_ERROR_COUNT, 32'h3, 32'hFFFF_FFFF, "ERROR_COUNT after three error beats");
    axi_write(A_ERROR_COUNT, 32'h5, 4'h1, resp);
    expect_reg(A_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after a write");

    // FIPS-197 key, byte order in the registers
    load_key(FIPS_KEY);
    expect_reg(A_KEY0, 32'h0001_0203, 32'hFFFF_FFFF, "KEY0 holding the FIPS-197 key");
    expect_reg(A_KEY0 + 12'hC, 32'h0c0d_0e0f, 32'hFFFF_FFFF, "KEY3 holding the FIPS-197 key");
    set_enable(1);
    check_data_with_key(4);

    // a load while enabled is refused and the old key stays
    key_c = random128();
    write_key(key_c);
    command(32'h1, status);
    load_refused = 1;
    expect_quiet_status("key load while enabled");
    check_data_with_key(2);

    // W1C bits one at a time, the refused release names an allocated slot
    make_lost_slot(lost);
    set_enable(1);
    command(32'h2 | (32'(lost) << 8), status);
    release_refused = 1;
    credit_extra = 1;
    ticks(10);
    expect_quiet_status("three sticky bits set");
    axi_write(A_STATUS, 32'hFF, 4'h0, resp);
    expect_quiet_status("STATUS write with no strobe");
    write_reg(A_STATUS, 32'(1) << S_LOAD_REFUSED);
    load_refused = 0;
    expect_quiet_status("KEY_LOAD_REFUSED cleared");
    write_reg(A_STATUS, 32'(1) << S_OVERFLOW);
    overflow = 0;
    expect_quiet_status("CREDIT_OVERFLOW cleared");
    write_reg(A_STATUS, 32'(1) << S_REL_REFUSED);
    release_refused = 0;
    expect_quiet_status("RELEASE_REFUSED cleared");

    // a line started before the engine is disabled still takes its beat 1
    queue_write(pool_addr(800), random64(), random512(), 30);
    while (!write_in_line)
      tick();
    write_reg(A_CONTROL, 32'h0);
    drain(300);
    set_enable(1);

    // KEY_LOST and CORE_RESET
    tick();
    fork
      core_pulse(16);
      begin
        ticks(5);
        read_reg(A_STATUS, status);
        if (status[7:0] != 8'h88 && status[7:0] != 8'hC8)
          fail($sformatf("STATUS %h in the core reset window", status));
      end
    join
    ticks(80);
    expect_quiet_status("after a core reset");
    write_reg(A_STATUS, 32'(1) << S_KEY_LOST);
    expect_quiet_status("KEY_LOST cleared");

    // two loads back to back, the second refused or done
    set_enable(0);
    write_key(key_c);
    write_reg(A_COMMAND, 32'h1);
    key_state = KEY_UNKNOWN;
    command(32'h1, status);
    ticks(30);
    read_reg(A_STATUS, status);
    if (!status[S_KEY_VALID])
      fail("KEY_VALID clear after two back-to-back loads");
    load_refused = status[S_LOAD_REFUSED];
    use_keys(expand_key(key_c));
    key_state = KEY_READY;
    expect_quiet_status("after two back-to-back loads");
    set_enable(1);
    check_data_with_key(2);

    // disable and load against traffic
    pool_size = 256;
    for (int k = 0; k < 6; k++) begin
      key_c = random128();
      write_key(key_c);
      if (load_refused)
        write_reg(A_STATUS, 32'(1) << S_LOAD_REFUSED);
      load_refused = 0;
      set_enable(1);
      auto_reads  = 1;
      auto_writes = k[0];
      ticks(60 + 5 * k);
      write_reg(A_CONTROL, 32'h0);
      key_state = KEY_UNKNOWN;
      command(32'h1, status);
      ticks(30);
      read_reg(A_STATUS, status);
      auto_reads  = 0;
      auto_writes = 0;
      drop_read   = 1;
      drop_write  = 1;
      if (status[S_LOAD_REFUSED]) begin
        load_refused = 1;
        key_state    = KEY_READY;
        drain(1000);
        wait_idle(100);
        load_key(key_c);
      end else begin
        if (!status[S_KEY_VALID])
          fail("KEY_VALID clear after an accepted load");
        use_keys(expand_key(key_c));
        key_state = KEY_READY;
        drain(1000);
      end
      set_enable(1);
      check_data_with_key(2);
    end
    expect_quiet_status("after the loads against traffic");
    expect_counts("after the loads against traffic");

    // both command bits: a key load, and the slot stays allocated
    make_lost_slot(lost);
    if (load_refused)
      write_reg(A_STATUS, 32'(1) << S_LOAD_REFUSED);
    load_refused = 0;
    command(32'h3 | (32'(lost) << 8), status);
    if (status[S_LOAD_REFUSED])
      fail("key load with both command bits refused");
    ticks(30);
    expect_quiet_status("after a command with both bits");
    expect_counts("after a command with both bits");
    command(32'h2 | (32'(lost) << 8), status);
    slot_alloc[lost]   = 0;
    slot_free_lo[lost] = cur;
    expect_quiet_status("after the last release");
    expect_counts("after the last release");
  endtask

  // --------------------------------------------------------------------------
  // Slot table from idle: shared sequences
  // --------------------------------------------------------------------------

  // Quiet gaps are longer than the 100 quiet cycles of the clock-gating rule,
  // so the gating check judges the end of every gap as well.
  localparam int IDLE_GAP    = 120;
  localparam int GRANT_LIMIT = 200;
  localparam int FILL_LIMIT  = 3000;

  // Waits until every beat has left and STATUS.IDLE is set, then keeps the
  // inputs quiet for IDLE_GAP cycles.
  task automatic quiet_gap();
    while (read_queue.size() > 0 || read_active || returns.size() > 0 || in_flight.size() > 0)
      tick();
    wait_idle(200);
    ticks(IDLE_GAP);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (cur < cycle)
      tick();
  endtask

  // Offers reads and fails unless every one is granted within the limit.
  task automatic expect_granted(input int count, input int limit, input string what);
    int     target = grants_total + count;
    longint start  = cur;
    for (int i = 0; i < count; i++)
      queue_read(pool_addr(4096 + random_below(4096)), random64(), 1, 0, 0, 0, 1);
    while (grants_total < target) begin
      tick();
      if (cur - start > limit)
        fail($sformatf("%s: only %0d of %0d reads granted within %0d cycles",
                       what, count - (target - grants_total), count, limit));
    end
  endtask

  task automatic single_read(input string what, output grant_t grant);
    expect_granted(1, GRANT_LIMIT, what);
    grant = grants.pop_back();
  endtask

  task automatic expect_slot(input grant_t grant, input int slot);
    if (grant.slot != slot)
      fail($sformatf("slot %0d granted, the only free slot is %0d", grant.slot, slot));
  endtask

  // Two reads into the two slots that the held reads leave free
  task automatic expect_reuse(input string what);
    expect_granted(2, GRANT_LIMIT, {what, ", reads into both free slots"});
    return_held(8);
    drain(400);
  endtask

  task automatic software_release(input int slot, input string what);
    logic [31:0] status;
    command(32'h2 | (32'(slot) << 8), status);
    if (status[S_REL_REFUSED])
      fail($sformatf("%s: release of slot %0d refused with the engine disabled and idle", what, slot));
    slot_alloc[slot]   = 0;
    slot_free_lo[slot] = cur;
  endtask

  // Grants every slot once more and returns them. Every read granted in the
  // run must have completed, except those released by software or dropped
  // by a core reset.
  task automatic expect_all_slots(input int abandoned, input string what);
    expect_granted(SLOTS, FILL_LIMIT, {what, ", every slot once more"});
    return_held(60);
    drain(1500);
    expect_counts(what);
    expect_quiet_status(what);
    if (reads_done != grants_total - abandoned)
      fail($sformatf("%s: %0d reads granted, %0d completed, %0d released or reset",
                     what, grants_total, reads_done, abandoned));
  endtask

  // --------------------------------------------------------------------------
  // Slot release: each way a slot is freed, into an idle engine
  // --------------------------------------------------------------------------

  // Every other slot is held, so a release that the table misses leaves a
  // single free slot and the second of the two reads that follow waits.
  task automatic test_slot_release();
    grant_t held [$];
    grant_t lost;
    grant_t grant;
    watchdog = 20000;
    bring_up(random128());
    expect_granted(SLOTS - 2, FILL_LIMIT, "126 slots held at the start");
    held = grants;
    grants.delete();

    // software release of a slot whose beat 1 was lost
    quiet_gap();
    single_read("lost read", lost);
    return_beat(lost.issue + DEADLINE, 1, lost.slot, 1'b0, lost.addr);
    quiet_gap();
    set_enable(0);
    quiet_gap();
    software_release(lost.slot, "software release");
    quiet_gap();
    set_enable(1);
    expect_reuse($sformatf("software release of slot %0d", lost.slot));

    // return release, beats far apart
    quiet_gap();
    single_read("read for beats far apart", grant);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
    quiet_gap();
    expect_reuse($sformatf("return release of slot %0d, beats far apart", grant.slot));

    // return release, beats together
    quiet_gap();
    single_read("read for beats together", grant);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
    return_beat(cur + 2, 1, grant.slot, 1'b0, grant.addr);
    quiet_gap();
    expect_reuse($sformatf("return release of slot %0d, beats together", grant.slot));

    // both beats early, release after the last chunk write
    quiet_gap();
    single_read("read for two early beats", grant);
    return_beat(grant.issue + 2, 1, grant.slot, 1'b0, grant.addr);
    return_beat(grant.issue + 3, 1, grant.slot, 1'b1, grant.addr);
    wait_cycle(grant.issue + DEADLINE);
    quiet_gap();
    expect_reuse($sformatf("release of slot %0d after two early beats", grant.slot));

    // beat 1 early, beat 0 after the keystream
    quiet_gap();
    single_read("read for one early beat", grant);
    return_beat(grant.issue + 2, 1, grant.slot, 1'b1, grant.addr);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    quiet_gap();
    expect_reuse($sformatf("return release of slot %0d after one early beat", grant.slot));

    // both beats around the last chunk write
    quiet_gap();
    single_read("read for beats around the chunk writes", grant);
    return_beat(grant.issue + IDLE_KEYSTREAM,     1, grant.slot, 1'b0, grant.addr);
    return_beat(grant.issue + IDLE_KEYSTREAM + 1, 1, grant.slot, 1'b1, grant.addr);
    wait_cycle(grant.issue + DEADLINE);
    quiet_gap();
    expect_reuse($sformatf("release of slot %0d, beats at %0d and %0d cycles after issue",
                           grant.slot, IDLE_KEYSTREAM, IDLE_KEYSTREAM + 1));

    quiet_gap();
    grants = held;
    return_held(200);
    drain(1500);
    expect_all_slots(1, "end of slot_release");
  endtask

  // --------------------------------------------------------------------------
  // Slot events: grants, beats, a full table and a core reset from idle
  // --------------------------------------------------------------------------

  task automatic test_slot_events();
    logic [127:0] key;
    grant_t       held [$];
    grant_t       grant;
    grant_t       freed;
    bit           early_last [SLOTS];
    int           abandoned = 0;
    int           pick;
    watchdog = 30000;
    key = random128();
    bring_up(key);

    // single grants from idle, then the rest of the table
    // A grant that the table misses leaves its slot on offer, so the fill
    // either grants a slot in use or raises ri_ready with none free.
    for (int k = 0; k < 4; k++) begin
      quiet_gap();
      single_read($sformatf("grant %0d from idle", k), grant);
      held.push_back(grant);
    end
    quiet_gap();
    expect_counts("four grants from idle");
    expect_granted(SLOTS - 4, FILL_LIMIT, "table filled after four grants from idle");
    while (grants.size() > 0)
      held.push_back(grants.pop_front());

    // full table, one slot freed by its returns
    quiet_gap();
    pick  = random_below(held.size());
    freed = held[pick];
    release_held(freed, cur + 1, 1);
    quiet_gap();
    single_read($sformatf("full table, slot %0d returned", freed.slot), grant);
    expect_slot(grant, freed.slot);
    held[pick] = grant;

    // full table, the same slot freed after two early beats
    quiet_gap();
    release_held(held[pick], cur + 1, 1);
    quiet_gap();
    single_read($sformatf("full table, slot %0d returned again", freed.slot), grant);
    expect_slot(grant, freed.slot);
    return_beat(grant.issue + 2, 1, grant.slot, 1'b1, grant.addr);
    return_beat(grant.issue + 3, 1, grant.slot, 1'b0, grant.addr);
    wait_cycle(grant.issue + DEADLINE);
    quiet_gap();
    single_read($sformatf("full table, slot %0d after two early beats", freed.slot), grant);
    expect_slot(grant, freed.slot);
    held[pick] = grant;

    // full table, one slot released by software
    set_enable(0);
    quiet_gap();
    pick  = random_below(held.size());
    freed = held[pick];
    held.delete(pick);
    software_release(freed.slot, "full table");
    abandoned++;
    quiet_gap();
    set_enable(1);
    single_read($sformatf("full table, slot %0d released by software", freed.slot), grant);
    expect_slot(grant, freed.slot);
    held.push_back(grant);

    quiet_gap();
    grants = held;
    held.delete();
    return_held(200);
    drain(2000);

    // beats from idle: first beat, repeat, free slot, second beat
    quiet_gap();
    single_read("read for beats from idle", grant);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b0, grant.addr);
    quiet_gap();
    inject_beat(cur + 1, (grant.slot + 1) % SLOTS, 1'b1, 0);
    quiet_gap();
    return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
    quiet_gap();
    expect_counts("beats from idle");

    // slot state renewed at each grant, two free slots
    // Each slot takes early and late beats in turn, so a chunk or beat flag
    // left from the previous read shows as a wrong pt_error.
    expect_granted(SLOTS - 2, FILL_LIMIT, "126 slots held for the renewal reads");
    held = grants;
    grants.delete();
    foreach (early_last[s])
      early_last[s] = 0;
    for (int k = 0; k < 8; k++) begin
      quiet_gap();
      single_read($sformatf("read %0d into two free slots", k), grant);
      if (!early_last[grant.slot]) begin
        return_beat(grant.issue + 2, 1, grant.slot, 1'b0, grant.addr);
        return_beat(grant.issue + 3, 1, grant.slot, 1'b1, grant.addr);
        wait_cycle(grant.issue + DEADLINE);
      end else begin
        quiet_gap();
        return_beat(cur + 1, 1, grant.slot, 1'b1, grant.addr);
        return_beat(cur + 2, 1, grant.slot, 1'b0, grant.addr);
      end
      early_last[grant.slot] = !early_last[grant.slot];
    end

    // core reset with the other slots held
    quiet_gap();
    abandoned += held.size();
    held.delete();
    core_pulse(16);
    quiet_gap();
    set_enable(0);
    load_key(key);
    write_reg(A_STATUS, 32'(1) << S_KEY_LOST);
    set_enable(1);
    quiet_gap();
    expect_all_slots(abandoned, "end of slot_events");
  endtask

  // --------------------------------------------------------------------------
  // Random mix with ordering and register polling
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [31:0]  value;
    logic [127:0] key;
    watchdog = 14000;
    pool_size     = 24;
    write_gap_max = 3;
    return_jitter = 60;
    key = random128();
    bring_up(key);
    auto_reads  = 1;
    auto_writes = 1;
    for (int k = 0; k < 40; k++) begin
      return_base  = k % 5 == 4 ? 20 : DEADLINE;
      credit_delay = 1 + random_below(6);
      case (random_below(4))
        0: read_reg(A_STATUS, value);
        1: read_reg(A_SLOTS_USED, value);
        2: read_reg(A_CREDITS, value);
        default: ticks(3);
      endcase
      if (k % 7 == 3)
        inject_beat(cur + 2 + random_below(5), random_below(SLOTS), random64()[0], 0);
      ticks(80 + random_below(40));
      if (k == 20) begin
        core_pulse(16 + random_below(8));
        ticks(80);
        set_enable(0);
        load_key(key);
        write_reg(A_STATUS, 32'(1) << S_KEY_LOST);
        set_enable(1);
      end
    end
    stop_traffic(2000);
    ticks(150);
    expect_quiet_status("after random traffic");
    expect_counts("after random traffic");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int          seed;
    logic [127:0] cipher;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed))
      prng = prng ^ (64'(seed) * 64'hd6e8_feb8_6659_fd93);
    for (int i = 0; i < 4; i++)
      key_regs[i] = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_alloc[s]      = 0;
      slot_both[s]       = 0;
      slot_generation[s] = 0;
      slot_free_lo[s]    = 0;
      slot_free_hi[s]    = 0;
    end

    cipher = encrypt(expand_key(FIPS_KEY), FIPS_PLAIN);
    if (cipher != FIPS_CIPHER)
      fail($sformatf("AES reference gives %h for FIPS-197 C.1", cipher));

    case (test_name)
      "workload":      test_workload();
      "reads":         test_reads();
      "writes":        test_writes();
      "errors":        test_errors();
      "deadline":      test_deadline();
      "buffered_read": test_buffered_read();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "resets":        test_resets();
      "registers":     test_registers();
      "slot_release":  test_slot_release();
      "slot_events":   test_slot_events();
      "random":        test_random();
      default:         fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
