// Straight-line track fit

module track_fit #(
  parameter bit FIT_QUALITY = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        go_e20,
  input  logic [7:0]  valid,
  input  logic [95:0] position,
  input  logic [3:0]  min_layers,
  output logic        fit_ok,
  output logic [11:0] position_e28,
  output logic [11:0] slope_e28,
  output logic        go_e28,
  output logic [7:0]  used_e28,
  output logic [95:0] centroid_e28
);

  // Layer heights in half layer pitches
  localparam int Z [8] = '{-15, -13, -11, -9, 9, 11, 13, 15};

  logic go_e21;
  logic go_e22;
  logic go_e23;
  logic go_e24;
  logic go_e25;
  logic go_e26;
  logic go_e27;

  logic [11:0]        used_position [8];
  logic [3:0]         count;
  logic signed [6:0]  sum_z;
  logic [10:0]        sum_zz;
  logic [14:0]        sum_c;
  logic signed [18:0] sum_zc;
  logic               enough;
  logic [3:0]         count_q;
  logic signed [6:0]  sum_z_q;
  logic [10:0]        sum_zz_q;
  logic [14:0]        sum_c_q;
  logic signed [18:0] sum_zc_q;
  logic               enough_q;

  logic signed [26:0] numerator_a;
  logic signed [22:0] numerator_b;
  logic signed [13:0] wide_z;
  logic [13:0]        denominator;
  logic signed [26:0] numerator_a_q;
  logic signed [22:0] numerator_b_q;
  logic [13:0]        denominator_q;
  logic               enough_e22;

  logic [21:0] magnitude_b;
  logic        head_quotient_a;
  logic [13:0] head_remainder_a;
  logic [14:0] head_step_a;
  logic [13:0] head_remainder_b;
  logic        head_quotient_b;

  logic        hold_e23_clk;
  logic [13:0] divisor;
  logic        negative_a;
  logic [1:0]  quotient_a_e23;
  logic [13:0] remainder_a_e23;
  logic [10:0] dividend_a;
  logic        negative_b;
  logic        quotient_b_e23;
  logic [13:0] remainder_b_e23;
  logic [6:0]  dividend_b;
  logic        enough_e23;

  logic        hold_e26_clk;
  logic [13:0] divisor_e26;
  logic [1:0]  dividend_a_e26;
  logic        negative_a_e26;
  logic        negative_b_e26;
  logic        enough_e26;
  logic [13:0] remainder_a_e26;
  logic [12:0] quotient_a_e26;
  logic [13:0] remainder_b_e26;
  logic [11:0] quotient_b_e26;

  logic [2:0]  stage_bits_a [1:3];
  logic [2:0]  stage_bits_b [1:3];
  logic [13:0] remainder_a_next [1:3];
  logic [12:0] quotient_a_next [1:3];
  logic [13:0] remainder_b_next [1:3];
  logic [11:0] quotient_b_next [1:3];
  logic [13:0] remainder_a [1:2];
  logic [12:0] quotient_a [1:2];
  logic [13:0] remainder_b [1:2];
  logic [11:0] quotient_b [1:2];

  logic [12:0] quotient_a_last;
  logic [11:0] quotient_b_last;
  logic [11:0] position_clamped;
  logic [10:0] slope_magnitude;
  logic [11:0] slope_clamped;

  // One restoring division step on a partial remainder below the divisor
  function automatic logic [14:0] divide_step(input logic [13:0] remainder,
                                              input logic dividend_bit,
                                              input logic [13:0] divisor_value);
    logic [14:0] shifted;
    logic [13:0] reduced;
    shifted = {remainder, dividend_bit};
    reduced = 14'(shifted - {1'b0, divisor_value});
    if (shifted >= {1'b0, divisor_value}) begin
      return {1'b1, reduced};
    end else begin
      return {1'b0, shifted[13:0]};
    end
  endfunction

  // Pass the token along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_e21 <= 1'b0;
      go_e22 <= 1'b0;
      go_e23 <= 1'b0;
      go_e24 <= 1'b0;
      go_e25 <= 1'b0;
      go_e26 <= 1'b0;
      go_e27 <= 1'b0;
      go_e28 <= 1'b0;
    end else begin
      go_e21 <= go_e20;
      go_e22 <= go_e21;
      go_e23 <= go_e22;
      go_e24 <= go_e23;
      go_e25 <= go_e24;
      go_e26 <= go_e25;
      go_e27 <= go_e26;
      go_e28 <= go_e27;
    end
  end

  // Sums

  // Sum over the used layers, pairing each layer with its mirror for Szc
  always_comb begin
    count = '0;
    sum_z = '0;
    sum_zz = '0;
    sum_c = '0;
    sum_zc = '0;
    for (int l = 0; l < 8; l++) begin
      used_position[l] = valid[l] ? position[12*l +: 12] : 12'd0;
      if (valid[l]) begin
        count = count + 4'd1;
        sum_z = sum_z + 7'(Z[l]);
        sum_zz = sum_zz + 11'(Z[l] * Z[l]);
      end
      sum_c = sum_c + 15'(used_position[l]);
    end
    for (int j = 0; j < 4; j++) begin
      sum_zc = sum_zc + 19'(Z[4+j]) * (19'(used_position[4+j]) - 19'(used_position[3-j]));
    end
  end

  // Check the layer count against max(2, MIN_LAYERS)
  assign enough = (count >= 4'd2) && (count >= min_layers);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      sum_z_q <= '0;
      sum_zz_q <= '0;
      sum_c_q <= '0;
      sum_zc_q <= '0;
      enough_q <= 1'b0;
    end else begin
      count_q <= count;
      sum_z_q <= sum_z;
      sum_zz_q <= sum_zz;
      sum_c_q <= sum_c;
      sum_zc_q <= sum_zc;
      enough_q <= enough;
    end
  end

  // Numerators and denominator

  // Form each numerator as one sum of two products
  assign numerator_a = 27'(sum_zz_q) * $signed({12'b0, sum_c_q}) - 27'(sum_z_q) * 27'(sum_zc_q);
  assign numerator_b = $signed({19'b0, count_q}) * 23'(sum_zc_q) - 23'(sum_z_q) * $signed({8'b0, sum_c_q});
  assign wide_z = 14'(sum_z_q);
  assign denominator = 14'(count_q) * 14'(sum_zz_q) - 14'(wide_z * wide_z);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_a_q <= '0;
      numerator_b_q <= '0;
      denominator_q <= '0;
      enough_e22 <= 1'b0;
    end else begin
      numerator_a_q <= numerator_a;
      numerator_b_q <= numerator_b;
      denominator_q <= denominator;
      enough_e22 <= enough_q;
    end
  end

  // Division

  // Take the clamp bits first, position bit 12 and slope bit 11, as wide compares,
  // and the slope's numerator as a magnitude
  assign head_quotient_a = numerator_a_q[25:12] >= denominator_q;
  assign head_remainder_a = head_quotient_a ? numerator_a_q[25:12] - denominator_q : numerator_a_q[25:12];
  assign head_step_a = divide_step(head_remainder_a, numerator_a_q[11], denominator_q);

  assign magnitude_b = numerator_b_q[22] ? 22'(-numerator_b_q) : numerator_b_q[21:0];
  assign head_quotient_b = magnitude_b[21:7] >= {1'b0, denominator_q};
  assign head_remainder_b = head_quotient_b ? 14'(magnitude_b[21:7] - {1'b0, denominator_q}) : magnitude_b[20:7];

  // Hold the divisor and the dividend bits, which the next three stages read
  clock_gate u_hold_e23_gate (
    .clk         (clk),
    .enable      (go_e22),
    .test_enable (scan_en),
    .gated_clk   (hold_e23_clk)
  );

  always_ff @(posedge hold_e23_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      negative_a <= 1'b0;
      quotient_a_e23 <= '0;
      remainder_a_e23 <= '0;
      dividend_a <= '0;
      negative_b <= 1'b0;
      quotient_b_e23 <= 1'b0;
      remainder_b_e23 <= '0;
      dividend_b <= '0;
      enough_e23 <= 1'b0;
    end else begin
      divisor <= denominator_q;
      negative_a <= numerator_a_q[26];
      quotient_a_e23 <= {head_quotient_a, head_step_a[14]};
      remainder_a_e23 <= head_step_a[13:0];
      dividend_a <= numerator_a_q[10:0];
      negative_b <= numerator_b_q[22];
      quotient_b_e23 <= head_quotient_b;
      remainder_b_e23 <= head_remainder_b;
      dividend_b <= magnitude_b[6:0];
      enough_e23 <= enough_e22;
    end
  end

  // Hold the third stage's results to E28, with what the last two bits and the clamps need
  clock_gate u_hold_e26_gate (
    .clk         (clk),
    .enable      (go_e25),
    .test_enable (scan_en),
    .gated_clk   (hold_e26_clk)
  );

  always_ff @(posedge hold_e26_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_e26 <= '0;
      dividend_a_e26 <= '0;
      negative_a_e26 <= 1'b0;
      negative_b_e26 <= 1'b0;
      enough_e26 <= 1'b0;
      remainder_a_e26 <= '0;
      quotient_a_e26 <= '0;
      remainder_b_e26 <= '0;
      quotient_b_e26 <= '0;
    end else begin
      remainder_a_e26 <= remainder_a_next[3];
      quotient_a_e26 <= quotient_a_next[3];
      remainder_b_e26 <= remainder_b_next[3];
      quotient_b_e26 <= quotient_b_next[3];
      divisor_e26 <= divisor;
      dividend_a_e26 <= dividend_a[1:0];
      negative_a_e26 <= negative_a;
      negative_b_e26 <= negative_b;
      enough_e26 <= enough_e23;
    end
  end

  // Feed the dividend bits, 16 |Nb| ending in four zeros
  assign stage_bits_a[1] = dividend_a[10:8];
  assign stage_bits_a[2] = dividend_a[7:5];
  assign stage_bits_a[3] = dividend_a[4:2];
  assign stage_bits_b[1] = dividend_b[6:4];
  assign stage_bits_b[2] = dividend_b[3:1];
  assign stage_bits_b[3] = {dividend_b[0], 2'b00};

  // Continue three quotient bits a stage at E24, E25 and E26
  always_comb begin
    logic [14:0] step;
    logic [13:0] partial_a;
    logic [13:0] partial_b;

    for (int s = 1; s < 4; s++) begin
      if (s == 1) begin
        quotient_a_next[s] = {quotient_a_e23, 11'd0};
        quotient_b_next[s] = {quotient_b_e23, 11'd0};
        partial_a = remainder_a_e23;
        partial_b = remainder_b_e23;
      end else begin
        quotient_a_next[s] = quotient_a[s-1];
        quotient_b_next[s] = quotient_b[s-1];
        partial_a = remainder_a[s-1];
        partial_b = remainder_b[s-1];
      end
      for (int j = 2; j >= 0; j--) begin
        step = divide_step(partial_a, stage_bits_a[s][j], divisor);
        quotient_a_next[s][11-3*s+j] = step[14];
        partial_a = step[13:0];

        step = divide_step(partial_b, stage_bits_b[s][j], divisor);
        quotient_b_next[s][11-3*s+j] = step[14];
        partial_b = step[13:0];
      end
      remainder_a_next[s] = partial_a;
      remainder_b_next[s] = partial_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < 3; s++) begin
        remainder_a[s] <= '0;
        remainder_b[s] <= '0;
        quotient_a[s] <= '0;
        quotient_b[s] <= '0;
      end
    end else begin
      for (int s = 1; s < 3; s++) begin
        remainder_a[s] <= remainder_a_next[s];
        remainder_b[s] <= remainder_b_next[s];
        quotient_a[s] <= quotient_a_next[s];
        quotient_b[s] <= quotient_b_next[s];
      end
    end
  end

  // Finish the last two bits beside the clamps, from the copy held since E26
  always_comb begin
    logic [14:0] step;
    logic [13:0] partial_a;
    logic [13:0] partial_b;

    quotient_a_last = quotient_a_e26;
    quotient_b_last = quotient_b_e26;
    partial_a = remainder_a_e26;
    partial_b = remainder_b_e26;
    for (int k = 1; k >= 0; k--) begin
      step = divide_step(partial_a, dividend_a_e26[k], divisor_e26);
      quotient_a_last[k] = step[14];
      partial_a = step[13:0];

      step = divide_step(partial_b, 1'b0, divisor_e26);
      quotient_b_last[k] = step[14];
      partial_b = step[13:0];
    end
  end

  // Clamps
  assign position_clamped = negative_a_e26 ? 12'd0 :
                            quotient_a_last[12] ? 12'd4095 : quotient_a_last[11:0];
  assign slope_magnitude = quotient_b_last[11] ? 11'd2047 : quotient_b_last[10:0];
  assign slope_clamped = negative_b_e26 ? -{1'b0, slope_magnitude} : {1'b0, slope_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_ok <= 1'b0;
      position_e28 <= '0;
      slope_e28 <= '0;
    end else if (go_e27) begin
      fit_ok <= enough_e26;
      position_e28 <= position_clamped;
      slope_e28 <= slope_clamped;
    end
  end

  // Copy the inputs for the fit quality at E23 and E26, each before its source reloads
  if (FIT_QUALITY) begin : g_copies
    logic [7:0]  used_e23;
    logic [95:0] centroid_e23;

    always_ff @(posedge hold_e23_clk or negedge rst_n) begin
      if (!rst_n) begin
        used_e23 <= '0;
        centroid_e23 <= '0;
      end else begin
        used_e23 <= valid;
        centroid_e23 <= position;
      end
    end

    always_ff @(posedge hold_e26_clk or negedge rst_n) begin
      if (!rst_n) begin
        used_e28 <= '0;
        centroid_e28 <= '0;
      end else begin
        used_e28 <= used_e23;
        centroid_e28 <= centroid_e23;
      end
    end
  end else begin : g_no_copies
    assign used_e28 = '0;
    assign centroid_e28 = '0;
  end

endmodule
