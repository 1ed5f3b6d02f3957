// ============================================================================
// ime_csr.sv                   AXI4-Lite slave and configuration registers
// ============================================================================

module ime_csr #(
  parameter int ROUND_UNITS = 4
) (
  input  logic          clock,
  input  logic          reset,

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

  output logic          enable,
  output logic [127:0]  key,
  output logic          command_request,
  output logic          command_load,
  output logic [6:0]    command_slot,
  output logic          error_clear,
  input  logic          command_ack,
  input  logic          command_refused,

  input  logic          core_reset,
  input  logic          key_valid,
  input  logic          idle,
  input  logic          overflow_seen,
  input  logic [15:0]   error_count,
  input  logic [7:0]    slots_used,
  input  logic [6:0]    credits
);

  // --------------------------------------------------------------------------
  // Register map, word offsets
  // --------------------------------------------------------------------------

  localparam logic [9:0] CAPABILITY  = 10'h000;
  localparam logic [9:0] CONTROL     = 10'h001;
  localparam logic [9:0] COMMAND     = 10'h002;
  localparam logic [9:0] STATUS      = 10'h003;
  localparam logic [9:0] KEY0        = 10'h004;
  localparam logic [9:0] KEY1        = 10'h005;
  localparam logic [9:0] KEY2        = 10'h006;
  localparam logic [9:0] KEY3        = 10'h007;
  localparam logic [9:0] ERROR_COUNT = 10'h008;
  localparam logic [9:0] SLOTS_USED  = 10'h009;
  localparam logic [9:0] CREDITS     = 10'h00a;

  localparam logic [31:0] CAPABILITY_VALUE = {4'd0, 8'd64, 8'd64, 8'd128, 4'(ROUND_UNITS)};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic enable_q;
  logic write_ready_q;
  logic write_response_q;
  logic read_response_q;
  logic key_load_refused_q;
  logic key_lost_q;
  logic release_refused_q;
  logic credit_overflow_q;
  logic core_reset_seen_q;

  logic        write_take;
  logic        register_write;
  logic [9:0]  write_word;
  logic        write_mapped;
  logic [31:0] write_mask;
  logic [31:0] write_bits;
  logic        command_write;
  logic        command_busy;
  logic        command_blocked;
  logic        answer_refused;
  logic        load_refused;
  logic        release_refused;
  logic [3:0]  status_clear;
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] status_value;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // The readies are registered, because an input-to-output path cannot meet
  // both 1000 ps port budgets. A write is taken in the cycle after both
  // valids are seen, with both readies high in that cycle only.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_ready_q    <= 1'b0;
      write_response_q <= 1'b0;
      s_axi_bresp      <= OKAY;
    end
    else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~write_response_q;
      if (write_take) begin
        write_response_q <= 1'b1;
        s_axi_bresp      <= write_mapped ? OKAY : SLVERR;
      end
      else if (s_axi_bready) begin
        write_response_q <= 1'b0;
      end
    end
  end

  // Outputs are masked in the first cycle of a reset window.
  assign s_axi_awready = write_ready_q & ~reset;
  assign s_axi_wready  = write_ready_q & ~reset;
  assign s_axi_bvalid  = write_response_q & ~reset;
  assign write_take    = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_word    = s_axi_awaddr[11:2];

  // Offsets that are not word aligned are unmapped.
  assign write_mapped   = (s_axi_awaddr[1:0] == 2'b00) & (write_word <= CREDITS);
  assign register_write = write_take & write_mapped;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign write_mask[8*b +: 8] = {8{s_axi_wstrb[b]}};
  end

  assign write_bits = s_axi_wdata & write_mask;

  // --------------------------------------------------------------------------
  // Control and key registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_q <= 1'b0;
      key      <= '0;
    end
    else if (register_write) begin
      if (write_word == CONTROL && s_axi_wstrb[0]) begin
        enable_q <= s_axi_wdata[0];
      end
      for (int k = 0; k < 4; k++) begin
        if (write_word == KEY0 + 10'(k)) begin
          key[127-32*k -: 32] <= (key[127-32*k -: 32] & ~write_mask) | write_bits;
        end
      end
    end
  end

  // The engine is disabled from the first cycle of a reset window.
  assign enable = enable_q & ~reset;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // The request is a level held until the core answers. A command written
  // while one is open, or while the core logic is in reset, is refused here.
  // A request that a core reset cuts short is refused as well.
  assign command_busy    = command_request | command_ack;
  assign command_write   = register_write & (write_word == COMMAND) & |write_bits[1:0];
  assign command_blocked = command_busy | core_reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      command_request <= 1'b0;
    end
    else if (command_request) begin
      command_request <= ~command_ack & ~core_reset;
    end
    else begin
      command_request <= command_write & ~command_blocked;
    end
  end

  always_ff @(posedge clock) begin
    if (command_write && !command_blocked) begin
      command_load <= write_bits[0];
      command_slot <= write_bits[14:8];
    end
  end

  assign answer_refused  = command_request & (command_ack ? command_refused : core_reset);
  assign load_refused    = (command_write & command_blocked & write_bits[0]) | (answer_refused & command_load);
  assign release_refused = (command_write & command_blocked & ~write_bits[0]) | (answer_refused & ~command_load);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign status_clear = (register_write && write_word == STATUS) ? write_bits[5:2] : 4'b0000;

  always_ff @(posedge clock) begin
    core_reset_seen_q <= core_reset;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      key_load_refused_q <= 1'b0;
      key_lost_q         <= 1'b0;
      release_refused_q  <= 1'b0;
      credit_overflow_q  <= 1'b0;
      error_clear        <= 1'b0;
    end
    else begin
      key_load_refused_q <= (key_load_refused_q & ~status_clear[0]) | load_refused;
      key_lost_q         <= (key_lost_q & ~status_clear[1]) | (core_reset & ~core_reset_seen_q);
      release_refused_q  <= (release_refused_q & ~status_clear[2]) | release_refused;
      credit_overflow_q  <= (credit_overflow_q & ~status_clear[3]) | overflow_seen;
      error_clear        <= register_write & (write_word == ERROR_COUNT);
    end
  end

  assign status_value = {24'd0, core_reset, idle, credit_overflow_q, release_refused_q,
                         key_lost_q, key_load_refused_q, command_busy, key_valid};

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  always_comb begin
    case (read_word)
      CAPABILITY:  read_value = CAPABILITY_VALUE;
      CONTROL:     read_value = {31'd0, enable_q};
      STATUS:      read_value = status_value;
      KEY0:        read_value = key[127:96];
      KEY1:        read_value = key[95:64];
      KEY2:        read_value = key[63:32];
      KEY3:        read_value = key[31:0];
      ERROR_COUNT: read_value = {16'd0, error_count};
      SLOTS_USED:  read_value = {24'd0, slots_used};
      CREDITS:     read_value = {25'd0, credits};
      default:     read_value = 32'd0;
    endcase
  end

  assign read_word     = s_axi_araddr[11:2];
  assign read_mapped   = (s_axi_araddr[1:0] == 2'b00) & (read_word <= CREDITS);
  assign s_axi_arready = ~read_response_q & ~reset;
  assign s_axi_rvalid  = read_response_q & ~reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_response_q <= 1'b0;
      s_axi_rdata     <= 32'd0;
      s_axi_rresp     <= OKAY;
    end
    else if (s_axi_arvalid && s_axi_arready) begin
      read_response_q <= 1'b1;
      s_axi_rdata     <= read_mapped ? read_value : 32'd0;
      s_axi_rresp     <= read_mapped ? OKAY : SLVERR;
    end
    else if (s_axi_rready) begin
      read_response_q <= 1'b0;
    end
  end

endmodule
