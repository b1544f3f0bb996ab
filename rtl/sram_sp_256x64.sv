// Single-port 256x64 SRAM wrapper

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        en_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] dout;

  // Drop the enable at a clock edge when the core reset is asserted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= en;
    end
  end

  // Pin registers, without a clear
  always_ff @(posedge clk) begin
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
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
