// Single-port 256x64 SRAM wrapper

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        host,
  input  logic        write,
  input  logic [7:0]  host_addr,
  input  logic [7:0]  read_addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_rst_n;
  logic        en_q;
  logic        host_q;
  logic        write_q;
  logic [7:0]  host_addr_q;
  logic [7:0]  read_addr_q;
  logic [63:0] wdata_q;
  logic        host_write;
  logic [63:0] dout;

  // Drop the enable at a clock edge when the core reset is asserted, and at once in test mode
  // In functional mode the enable must not fall inside the macro's setup window. In test mode the
  // tester times the reset, and no cycle may start once it is low.
  assign enable_rst_n = rst_n | ~test_mode;

  always_ff @(posedge clk or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      en_q <= 1'b0;
    end else if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= en;
    end
  end

  // Pin registers, without a clear
  // The host and pipeline addresses are held apart and chosen behind the registers by the one
  // register that also allows the write, so a core reset that reaches the request logic at the edge
  // can turn a host access into a pipeline read but never write a pipeline address.
  always_ff @(posedge clk) begin
    host_q      <= host;
    write_q     <= write;
    host_addr_q <= host_addr;
    read_addr_q <= read_addr;
    wdata_q     <= wdata;
  end

  assign host_write = host_q & write_q;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en_q & ~scan_en),
    .A_WEN       (host_write),
    .A_REN       (~host_write),
    .A_ADDR      (host_q ? host_addr_q : read_addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture register beside the read pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
