// Configuration registers and counters

module cfg_regs #(
  parameter bit FIT_QUALITY = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        scan_en,

  // Handshake with the APB domain
  input  logic        req_level,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // Band map port
  output logic        bm_req,
  output logic        bm_write,
  output logic [7:0]  bm_addr,
  output logic [63:0] bm_wdata,
  input  logic        bm_ack,
  input  logic [63:0] bm_rdata,

  // Counter events
  input  logic        masked_event,
  input  logic        parity_event,
  input  logic [7:0]  parity_tower,
  input  logic        event_cand,
  input  logic        event_few_layers,
  input  logic        event_window,
  input  logic        event_quality,
  input  logic [7:0]  strip_drop,
  output logic        tmr_mismatch,

  // Voted configuration
  output logic [7:0]  layer_enable,
  output logic [7:0]  strip_enable,
  output logic [5:0]  min_charge,
  output logic [3:0]  min_layers,
  output logic [11:0] ip_scale,
  output logic [6:0]  window,
  output logic [7:0]  quality_max,
  output logic [1:0]  parity_flip
);

  // Word addresses
  localparam logic [9:0] ADDR_CONTROL        = 10'h002;
  localparam logic [9:0] ADDR_TMR_INJECT     = 10'h003;
  localparam logic [9:0] ADDR_LAYER_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_STRIP_ENABLE   = 10'h005;
  localparam logic [9:0] ADDR_MIN_CHARGE     = 10'h006;
  localparam logic [9:0] ADDR_MIN_LAYERS     = 10'h007;
  localparam logic [9:0] ADDR_IP_SCALE       = 10'h008;
  localparam logic [9:0] ADDR_WINDOW         = 10'h009;
  localparam logic [9:0] ADDR_QUALITY_MAX    = 10'h00A;
  localparam logic [9:0] ADDR_CNT_CAND       = 10'h010;
  localparam logic [9:0] ADDR_CNT_MASKED     = 10'h011;
  localparam logic [9:0] ADDR_CNT_PARITY     = 10'h012;
  localparam logic [9:0] ADDR_PARITY_ADDR    = 10'h013;
  localparam logic [9:0] ADDR_CNT_FEW_LAYERS = 10'h014;
  localparam logic [9:0] ADDR_CNT_WINDOW     = 10'h015;
  localparam logic [9:0] ADDR_CNT_QUALITY    = 10'h016;
  localparam logic [9:0] ADDR_CNT_STRIP_DROP = 10'h017;
  localparam logic [9:0] ADDR_CNT_TMR        = 10'h018;

  // Counter numbers
  localparam int CAND       = 0;
  localparam int MASKED     = 1;
  localparam int PARITY     = 2;
  localparam int FEW_LAYERS = 3;
  localparam int WINDOW     = 4;
  localparam int QUALITY    = 5;
  localparam int STRIP_DROP = 6;
  localparam int TMR        = 7;
  localparam int COUNTERS   = 8;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    BAND_MAP
  } state_t;

  logic [2:0]           copy_rst_n;
  logic                 req_sync;
  logic                 accept;
  logic                 done;
  state_t               state;
  logic                 command_clk;
  logic                 cmd_write;
  logic [9:0]           cmd_word;
  logic [31:0]          cmd_wdata;
  logic                 band_access;
  logic                 band_high;
  logic                 band_operation;
  logic                 write_strobe;
  logic                 staging_clk;
  logic [31:0]          staging;
  logic [1:0]           control;
  logic [2:0]           inject;
  logic [6:0]           copy_mismatch;
  logic                 mismatch_q;
  logic                 cand_q;
  logic                 masked_q;
  logic                 parity_q;
  logic                 few_layers_q;
  logic                 window_q;
  logic                 quality_q;
  logic [3:0]           drop_count;
  logic [3:0]           drop_count_q;
  logic [COUNTERS-1:0]  counter_clear;
  logic [3:0]           increment [COUNTERS];
  logic [15:0]          count [COUNTERS];
  logic [7:0]           parity_addr;
  logic                 mapped;
  logic [31:0]          register_rdata;
  logic                 ack_clk;

  // Reset synchronizers, one for each copy of the triplicated registers
  reset_sync u_copy_reset_0 (
    .clk       (clk),
    .rst_in_n  (rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (copy_rst_n[0])
  );

  reset_sync u_copy_reset_1 (
    .clk       (clk),
    .rst_in_n  (rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (copy_rst_n[1])
  );

  reset_sync u_copy_reset_2 (
    .clk       (clk),
    .rst_in_n  (rst_n_raw),
    .test_mode (test_mode),
    .rst_out_n (copy_rst_n[2])
  );

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign accept = (state == IDLE) & req_sync & ~ack_level;

  // Raise the acknowledge when the access is done, and lower it once the request has fallen
  // Raise it only while the request is still seen high. An access that an APB reset abandoned can finish
  // several cycles after the request fell, and a late acknowledge could then complete the next transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= (done | ack_level) & req_sync;
    end
  end

  // Capture the request word into the core domain
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_wdata <= '0;
    end else begin
      cmd_write <= req_write;
      cmd_wdata <= req_wdata;
    end
  end

  // Keep the command address through a core reset
  // The band map's pin registers take it while the reset spreads, so a write under way then can only
  // reach its own entry.
  always_ff @(posedge command_clk) begin
    cmd_word <= req_addr[11:2];
  end

  // Decode the command
  assign band_access = cmd_word[9];
  assign band_high = cmd_word[0];
  assign band_operation = band_access & ~(cmd_write & ~band_high);
  assign write_strobe = (state == EXECUTE) & cmd_write;

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (band_operation) begin
            state <= BAND_MAP;
          end else begin
            state <= IDLE;
          end
        end
        BAND_MAP: begin
          if (bm_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = ((state == EXECUTE) & ~band_operation) | ((state == BAND_MAP) & bm_ack);

  // Band map port, held from the command until the acknowledge. The request is still high in the
  // acknowledge cycle and falls at the edge that samples it.
  assign bm_req = (state == BAND_MAP);
  assign bm_write = cmd_write;
  assign bm_addr = cmd_word[8:1];
  assign bm_wdata[61:0] = {cmd_wdata[29:0], staging};
  assign bm_wdata[63] = ^{cmd_wdata[29:0], staging[31]} ^ control[1];
  assign bm_wdata[62] = ^staging[30:0] ^ control[0];

  // Staging register for the low half
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (write_strobe & band_access & ~band_high),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= cmd_wdata;
    end
  end

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_strobe && cmd_word == ADDR_CONTROL) begin
      control <= cmd_wdata[1:0];
    end
  end

  assign parity_flip = control;

  // Load chosen copies with their reset values
  assign inject = (write_strobe && cmd_word == ADDR_TMR_INJECT) ? cmd_wdata[2:0] : 3'd0;

  // Triplicated configuration
  tmr_reg #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_layer_enable (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_LAYER_ENABLE),
    .wdata      (cmd_wdata[7:0]),
    .inject     (inject),
    .value      (layer_enable),
    .mismatch   (copy_mismatch[0])
  );

  tmr_reg #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_strip_enable (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_STRIP_ENABLE),
    .wdata      (cmd_wdata[7:0]),
    .inject     (inject),
    .value      (strip_enable),
    .mismatch   (copy_mismatch[1])
  );

  tmr_reg #(.WIDTH(6), .RESET_VALUE(6'd4)) u_min_charge (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_MIN_CHARGE),
    .wdata      (cmd_wdata[5:0]),
    .inject     (inject),
    .value      (min_charge),
    .mismatch   (copy_mismatch[2])
  );

  tmr_reg #(.WIDTH(4), .RESET_VALUE(4'd4)) u_min_layers (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_MIN_LAYERS),
    .wdata      (cmd_wdata[3:0]),
    .inject     (inject),
    .value      (min_layers),
    .mismatch   (copy_mismatch[3])
  );

  tmr_reg #(.WIDTH(12), .RESET_VALUE(12'd0)) u_ip_scale (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_IP_SCALE),
    .wdata      (cmd_wdata[11:0]),
    .inject     (inject),
    .value      (ip_scale),
    .mismatch   (copy_mismatch[4])
  );

  tmr_reg #(.WIDTH(7), .RESET_VALUE(7'd127)) u_window (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_WINDOW),
    .wdata      (cmd_wdata[6:0]),
    .inject     (inject),
    .value      (window),
    .mismatch   (copy_mismatch[5])
  );

  tmr_reg #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_quality_max (
    .clk        (clk),
    .copy_rst_n (copy_rst_n),
    .write      (write_strobe && cmd_word == ADDR_QUALITY_MAX),
    .wdata      (cmd_wdata[7:0]),
    .inject     (inject),
    .value      (quality_max),
    .mismatch   (copy_mismatch[6])
  );

  assign tmr_mismatch = |copy_mismatch;

  // Count the set bits of the strip drops
  always_comb begin
    drop_count = '0;
    for (int l = 0; l < 8; l++) begin
      drop_count = drop_count + 4'(strip_drop[l]);
    end
  end

  // Register the events, since they come from far across the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_q       <= 1'b0;
      masked_q     <= 1'b0;
      parity_q     <= 1'b0;
      few_layers_q <= 1'b0;
      window_q     <= 1'b0;
      drop_count_q <= '0;
      mismatch_q   <= 1'b0;
    end else begin
      cand_q       <= event_cand;
      masked_q     <= masked_event;
      parity_q     <= parity_event;
      few_layers_q <= event_few_layers;
      window_q     <= event_window;
      drop_count_q <= drop_count;
      mismatch_q   <= tmr_mismatch;
    end
  end

  // The quality cut exists in the final revision only
  if (FIT_QUALITY) begin : g_quality_event
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quality_q <= 1'b0;
      end else begin
        quality_q <= event_quality;
      end
    end
  end else begin : g_no_quality_event
    assign quality_q = 1'b0;
  end

  // Keep the tower of the last parity error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_addr <= '0;
    end else if (parity_event) begin
      parity_addr <= parity_tower;
    end
  end

  // Counter increments and clears
  assign increment[CAND]       = {3'd0, cand_q};
  assign increment[MASKED]     = {3'd0, masked_q};
  assign increment[PARITY]     = {3'd0, parity_q};
  assign increment[FEW_LAYERS] = {3'd0, few_layers_q};
  assign increment[WINDOW]     = {3'd0, window_q};
  assign increment[QUALITY]    = {3'd0, quality_q};
  assign increment[STRIP_DROP] = drop_count_q;
  assign increment[TMR]        = {3'd0, mismatch_q};

  assign counter_clear[CAND]       = write_strobe && cmd_word == ADDR_CNT_CAND;
  assign counter_clear[MASKED]     = write_strobe && cmd_word == ADDR_CNT_MASKED;
  assign counter_clear[PARITY]     = write_strobe && cmd_word == ADDR_CNT_PARITY;
  assign counter_clear[FEW_LAYERS] = write_strobe && cmd_word == ADDR_CNT_FEW_LAYERS;
  assign counter_clear[WINDOW]     = write_strobe && cmd_word == ADDR_CNT_WINDOW;
  assign counter_clear[QUALITY]    = write_strobe && cmd_word == ADDR_CNT_QUALITY;
  assign counter_clear[STRIP_DROP] = write_strobe && cmd_word == ADDR_CNT_STRIP_DROP;
  assign counter_clear[TMR]        = write_strobe && cmd_word == ADDR_CNT_TMR;

  // Saturating counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    if (k != QUALITY || FIT_QUALITY) begin : g_count
      logic [16:0] sum;

      assign sum = {1'b0, count[k]} + {13'd0, increment[k]};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[k] <= '0;
        end else if (counter_clear[k]) begin
          count[k] <= '0;
        end else if (sum[16]) begin
          count[k] <= 16'hFFFF;
        end else begin
          count[k] <= sum[15:0];
        end
      end
    end else begin : g_zero
      assign count[k] = '0;
    end
  end

  // Read back a register
  always_comb begin
    mapped = 1'b1;
    register_rdata = '0;
    case (cmd_word)
      ADDR_CONTROL:        register_rdata = {30'd0, control};
      ADDR_TMR_INJECT:     register_rdata = '0;
      ADDR_LAYER_ENABLE:   register_rdata = {24'd0, layer_enable};
      ADDR_STRIP_ENABLE:   register_rdata = {24'd0, strip_enable};
      ADDR_MIN_CHARGE:     register_rdata = {26'd0, min_charge};
      ADDR_MIN_LAYERS:     register_rdata = {28'd0, min_layers};
      ADDR_IP_SCALE:       register_rdata = {20'd0, ip_scale};
      ADDR_WINDOW:         register_rdata = {25'd0, window};
      ADDR_QUALITY_MAX:    register_rdata = {24'd0, quality_max};
      ADDR_CNT_CAND:       register_rdata = {16'd0, count[CAND]};
      ADDR_CNT_MASKED:     register_rdata = {16'd0, count[MASKED]};
      ADDR_CNT_PARITY:     register_rdata = {16'd0, count[PARITY]};
      ADDR_PARITY_ADDR:    register_rdata = {24'd0, parity_addr};
      ADDR_CNT_FEW_LAYERS: register_rdata = {16'd0, count[FEW_LAYERS]};
      ADDR_CNT_WINDOW:     register_rdata = {16'd0, count[WINDOW]};
      ADDR_CNT_QUALITY:    register_rdata = {16'd0, count[QUALITY]};
      ADDR_CNT_STRIP_DROP: register_rdata = {16'd0, count[STRIP_DROP]};
      ADDR_CNT_TMR:        register_rdata = {16'd0, count[TMR]};
      default:             mapped = band_access;
    endcase
  end

  // Hold the answer for the APB side
  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  // Leave the answer without a clear
  // The APB side may take it up to the edge at which its synchronizers show a core reset.
  always_ff @(posedge ack_clk) begin
    ack_error <= ~mapped;
    if (state == BAND_MAP) begin
      ack_rdata <= band_high ? bm_rdata[63:32] : bm_rdata[31:0];
    end else begin
      ack_rdata <= register_rdata;
    end
  end

endmodule
