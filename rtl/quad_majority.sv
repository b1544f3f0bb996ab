// Quadruplet 3-of-4 majority

module quad_majority (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_e2,
  input  logic [383:0] hits,
  input  logic [3:0]   mask,
  output logic [191:0] fire_e3
);

  logic [3:0]       triple;
  logic [191:6]     fire_next;
  logic [191:6]     fire;
  logic             fire_clk;

  // Find the layer triples that are not masked, triple k leaving out position k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      triple[k] = &(mask | (4'b0001 << k));
    end
  end

  // Vote on every tower from row 1 up
  for (genvar h = 1; h < 32; h++) begin : g_row
    for (genvar c = 0; c < 6; c++) begin : g_column
      localparam int STRAIGHT = 6 * (h >> 1) + c;
      localparam int STAGGERED = 6 * ((h - 1) >> 1) + c;

      logic [3:0] vote;

      assign vote[0] = hits[STRAIGHT];
      assign vote[1] = hits[96 + STAGGERED];
      assign vote[2] = hits[192 + STRAIGHT];
      assign vote[3] = hits[288 + STAGGERED];

      assign fire_next[6*h + c] = (triple[0] & vote[1] & vote[2] & vote[3])
                                | (triple[1] & vote[0] & vote[2] & vote[3])
                                | (triple[2] & vote[0] & vote[1] & vote[3])
                                | (triple[3] & vote[0] & vote[1] & vote[2]);
    end
  end

  // Load once a crossing and hold for the match
  clock_gate u_fire_gate (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (scan_en),
    .gated_clk   (fire_clk)
  );

  always_ff @(posedge fire_clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= '0;
    end else begin
      fire <= fire_next;
    end
  end

  // Row 0 sits on the staggered edge, sees two layers at most and never fires
  assign fire_e3 = {fire, 6'b0};

endmodule
