// IP-pointing window

module ip_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go_e28,
  input  logic [11:0] position_e28,
  input  logic [11:0] slope_e28,
  input  logic [11:0] ip_scale,
  input  logic [6:0]  window,
  output logic        window_ok,
  output logic [7:0]  angle_e29,
  output logic        go_e29
);

  logic [11:0]        pointing;
  logic signed [13:0] deviation;
  logic [13:0]        magnitude;

  // Expected slope from the position, and the deviation from it
  assign pointing = 12'((24'(position_e28) * 24'(ip_scale)) >> 12);
  assign deviation = 14'($signed(slope_e28)) - $signed({2'b00, pointing});
  assign magnitude = deviation[13] ? 14'(-deviation) : deviation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_e29 <= 1'b0;
    end else begin
      go_e29 <= go_e28;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ok <= 1'b0;
      angle_e29 <= '0;
    end else if (go_e28) begin
      window_ok <= magnitude <= 14'(window);
      angle_e29 <= deviation[7:0];
    end
  end

endmodule
