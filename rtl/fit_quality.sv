// Fit quality

module fit_quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go_e28,
  input  logic [11:0] position_e28,
  input  logic [11:0] slope_e28,
  input  logic [7:0]  used_e28,
  input  logic [95:0] centroid_e28,
  input  logic [7:0]  quality_max,
  output logic [7:0]  quality_e31,
  output logic        quality_ok
);

  // Layer heights in half layer pitches
  localparam int Z [8] = '{-15, -13, -11, -9, 9, 11, 13, 15};

  logic go_e29;
  logic go_e30;

  logic signed [12:0] difference [8];
  logic signed [17:0] residual [8];
  logic signed [17:0] residual_q [8];
  logic [19:0]        total;
  logic [15:0]        total_q;
  logic [7:0]         quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_e29 <= 1'b0;
      go_e30 <= 1'b0;
    end else begin
      go_e29 <= go_e28;
      go_e30 <= go_e29;
    end
  end

  // Residuals of the used layers, zero for the others
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      difference[l] = $signed({1'b0, centroid_e28[12*l +: 12]}) - $signed({1'b0, position_e28});
      if (used_e28[l]) begin
        residual[l] = (18'(difference[l]) <<< 4) - 18'(Z[l]) * 18'($signed(slope_e28));
      end else begin
        residual[l] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        residual_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        residual_q[l] <= residual[l];
      end
    end
  end

  // Sum the magnitudes as ones' complements plus one for each negative residual
  always_comb begin
    total = '0;
    for (int l = 0; l < 8; l++) begin
      total = total + 20'(residual_q[l][16:0] ^ {17{residual_q[l][17]}}) + 20'(residual_q[l][17]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
    end else begin
      total_q <= total[19:4];
    end
  end

  // Clip at 255 and compare with QUALITY_MAX
  assign quality = (total_q[15:8] != '0) ? 8'd255 : total_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_e31 <= '0;
      quality_ok <= 1'b0;
    end else if (go_e30) begin
      quality_e31 <= quality;
      quality_ok <= quality <= quality_max;
    end
  end

endmodule
