// Band map

module band_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Pipeline read
  input  logic        read_e6,
  input  logic [7:0]  tower_e6,
  output logic [63:0] word_e9,

  // Host access
  input  logic        bm_req,
  input  logic        bm_write,
  input  logic [7:0]  bm_addr,
  input  logic [63:0] bm_wdata,
  output logic        bm_ack,
  output logic [63:0] bm_rdata
);

  logic host_issue;
  logic host_pins;
  logic host_macro;

  // Give the host the free cycles
  // The pipeline read loads the pin registers at E7, and its word is captured at E9 for use in the
  // next cycle only. A host access that loads the pins at edge P acts in the macro at P + 1, and only a
  // read changes the macro output. Any P other than E7 therefore keeps the pipeline word intact, because
  // up to E6 the pipeline read at E8 overwrites the output, and from E8 on the output changes after E9.
  // The host read word is in the capture register from P + 2, while bm_ack is high.
  // A request is ignored while an access is in flight and while bm_ack is high, so a request seen after
  // the edge that samples bm_ack is a new one.
  assign host_issue = bm_req & ~read_e6 & ~host_pins & ~host_macro & ~bm_ack;

  // Track the host access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pins  <= 1'b0;
      host_macro <= 1'b0;
      bm_ack     <= 1'b0;
    end else begin
      host_pins  <= host_issue;
      host_macro <= host_pins;
      bm_ack     <= host_macro;
    end
  end

  // Read the map, pipeline first
  sram_sp_256x64 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (read_e6 | host_issue),
    .host      (host_issue),
    .write     (bm_write),
    .host_addr (bm_addr),
    .read_addr (tower_e6),
    .wdata     (bm_wdata),
    .rdata     (word_e9)
  );

  assign bm_rdata = word_e9;

endmodule
