// Ananas-TRG segment trigger

module ananas_trg #(
  parameter int CENTROID_UNITS = 8,
  parameter bit FIT_QUALITY = 1'b0
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Pad frames
  input  logic [319:0] pad_data,
  input  logic [7:0]   pad_valid,
  input  logic         pad_sof,

  // Strip stream
  input  logic [7:0]   strip_valid,
  input  logic [55:0]  strip_group,
  input  logic [191:0] strip_charge,
  input  logic [95:0]  strip_bcid,

  // Candidate
  output logic         cand_valid,
  output logic [53:0]  cand_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

endmodule
