// Two-port 512x32 SRAM wrapper

module sram_tp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        enable_rst_n;
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic [31:0] dout;

  // Clear the enables at a clock edge, never inside the macro's setup window, and at once in test mode
  assign enable_rst_n = rst_n | ~test_mode;

  always_ff @(posedge clk or negedge enable_rst_n) begin
    if (!enable_rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_addr_q <= rd_addr;
  end

  // Port A writes strips, port B reads fetches
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en_q & ~scan_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en_q & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture register beside the read pins
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

endmodule
