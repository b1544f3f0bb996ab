// APB slave

module apb_slave #(
  parameter bit FIT_QUALITY = 1'b0
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the core domain
  output logic        req_level,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [31:0] ID_VALUE = 32'h4154_5200 | 32'(FIT_QUALITY);

  logic        bus_rst_n;
  logic        core_apb_rst_n;
  logic        core_test_rst_n;
  logic        request_rst_n;
  logic        sent_rst_n;
  logic        req_sent;
  logic        ack_sync;
  logic        access;
  logic        local_access;
  logic        local_ready;
  logic        core_ready;
  logic        done_q;
  logic        core_start;
  logic        core_busy;
  logic        issue;
  logic        core_done;
  logic        core_in_reset;
  logic        reset_seen;
  logic        status_clear;
  logic [31:0] local_rdata;
  logic        load_rdata;
  logic        request_clk;
  logic        rdata_clk;
  logic [9:0]  req_word;

  // Synchronize the APB reset
  reset_sync u_bus_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // Take the core domain's own reset into this domain
  // It asserts with every core reset, also one from an upset in the core's synchronizer, and releases
  // two edges after it ends.
  reset_sync u_core_reset (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_apb_rst_n)
  );

  assign request_rst_n = bus_rst_n & core_apb_rst_n;

  // Let the core reset clear the handshake's own registers at once only in test mode
  // In functional mode the registers that only the APB reset clears take nothing that the core reset
  // clears at once, and learn of that reset through core_in_reset.
  assign core_test_rst_n = core_apb_rst_n | ~test_mode;
  assign sent_rst_n = bus_rst_n & core_test_rst_n;

  // Synchronize the acknowledge
  // An APB reset leaves it, so that it still shows an access that the core is finishing.
  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (core_test_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Resample the core reset as a level, because it asserts without a clock
  sync_2ff u_core_status (
    .clk   (apb_clk),
    .rst_n (bus_rst_n),
    .d     (~core_apb_rst_n),
    .q     (core_in_reset)
  );

  // Decode the first access cycle
  assign access = apb_psel & apb_penable & ~local_ready & ~done_q & ~core_busy;
  assign local_access = (apb_paddr[11:3] == 9'd0);
  assign core_start = access & ~local_access;
  assign status_clear = access & local_access & apb_pwrite & apb_paddr[2] & apb_pwdata[0];

  // Status bits
  always_ff @(posedge apb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= core_in_reset | (reset_seen & ~status_clear);
    end
  end

  // Transfer to the core domain
  always_ff @(posedge apb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      core_busy <= 1'b0;
    end else if (core_start) begin
      core_busy <= 1'b1;
    end else if (core_done) begin
      core_busy <= 1'b0;
    end
  end

  // Raise the request once the acknowledge of the last one has fallen, and lower it on the answer
  // A core reset holds the request low at once. The APB side's own record of it, req_sent, is cleared
  // only once the synchronized core reset shows, and the transfer is requested again after that ends.
  assign issue = (core_start | core_busy) & ~req_sent & ~ack_sync & ~core_in_reset;
  assign core_done = core_busy & req_sent & ack_sync;

  always_ff @(posedge apb_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= issue | (req_level & ~core_done);
    end
  end

  always_ff @(posedge apb_clk or negedge sent_rst_n) begin
    if (!sent_rst_n) begin
      req_sent <= 1'b0;
    end else begin
      req_sent <= ~core_in_reset & (issue | (req_sent & ~core_done));
    end
  end

  // Gate the request word
  clock_gate u_request_gate (
    .clk         (apb_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Clear the request word with the core reset only, so that an APB reset never changes it while
  // the core side may still be taking it
  always_ff @(posedge request_clk or negedge core_apb_rst_n) begin
    if (!core_apb_rst_n) begin
      req_write <= 1'b0;
      req_word  <= '0;
      req_wdata <= '0;
    end else begin
      req_write <= apb_pwrite;
      req_word  <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
    end
  end

  assign req_addr = {req_word, 2'b00};

  // Answer ID and STATUS here
  assign local_rdata = apb_paddr[2] ? {30'd0, core_in_reset, reset_seen} : ID_VALUE;

  // Complete the transfer
  // The ready of a core-domain transfer is cleared with the request, so that no such transfer completes
  // once the core reset is asserted. The rest of this domain sees that reset only through core_in_reset,
  // and done_q stands in for the ready in the access decode.
  always_ff @(posedge apb_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      local_ready <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      local_ready <= access & local_access;
      done_q      <= core_done;
    end
  end

  always_ff @(posedge apb_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      core_ready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      core_ready  <= core_done;
      apb_pslverr <= core_done & ack_error;
    end
  end

  assign apb_pready = local_ready | core_ready;

  // Gate the read data
  assign load_rdata = ~apb_pwrite & ((access & local_access) | core_done);

  clock_gate u_rdata_gate (
    .clk         (apb_clk),
    .enable      (load_rdata),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= core_busy ? ack_rdata : local_rdata;
    end
  end

endmodule
