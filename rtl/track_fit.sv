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
  logic [3:0]         divisor_count_q;
  logic signed [6:0]  divisor_sum_z_q;
  logic [10:0]        divisor_sum_zz_q;

  logic signed [26:0] numerator_a;
  logic signed [22:0] numerator_b;
  logic signed [13:0] wide_z;
  logic [13:0]        denominator;
  logic [14:0]        triple;
  logic signed [26:0] numerator_a_q;
  logic signed [22:0] numerator_b_q;
  logic [13:0]        denominator_a_q;
  logic [13:0]        denominator_b_q;
  logic [14:0]        triple_q;
  logic               low_zero_b_q;
  logic               enough_e22;

  logic [15:0] head_dividend_a;
  logic [16:0] head_minus_one_a;
  logic [16:0] head_minus_two_a;
  logic [16:0] head_minus_three_a;
  logic        head_clamp_a;
  logic [1:0]  head_quotient_a;
  logic [13:0] head_remainder_a;
  logic        head_negative_b;
  logic [15:0] head_top_b;
  logic [16:0] head_dividend_b;
  logic [16:0] head_minus_one_b;
  logic        head_clamp_b;
  logic        head_quotient_b;
  logic [13:0] head_remainder_b;
  logic [5:0]  head_low_b;

  logic        hold_e23_clk;
  logic [13:0] divisor_a_e23;
  logic [14:0] triple_a_e23;
  logic [13:0] divisor_b_e23;
  logic [14:0] triple_b_e23;
  logic        negative_a_e23;
  logic [2:0]  quotient_a_e23;
  logic [13:0] remainder_a_e23;
  logic [9:0]  dividend_a_e23;
  logic        negative_b_e23;
  logic [1:0]  quotient_b_e23;
  logic [13:0] remainder_b_e23;
  logic [5:0]  dividend_b_e23;
  logic        enough_e23;

  logic [15:0] step_a_e24;
  logic [15:0] step_b_e24;
  logic [1:0]  quotient_a_e24;
  logic [13:0] remainder_a_e24;
  logic [1:0]  quotient_b_e24;
  logic [13:0] remainder_b_e24;

  logic [15:0] step_a_e25;
  logic [15:0] step_b_e25;
  logic [3:0]  quotient_a_e25;
  logic [13:0] remainder_a_e25;
  logic [3:0]  quotient_b_e25;
  logic [13:0] remainder_b_e25;

  logic        hold_e26_clk;
  logic [15:0] step_a_e26;
  logic [15:0] step_b_e26;
  logic [13:0] divisor_a_e26;
  logic [14:0] triple_a_e26;
  logic [13:0] divisor_b_e26;
  logic [14:0] triple_b_e26;
  logic        negative_a_e26;
  logic [8:0]  quotient_a_e26;
  logic [13:0] remainder_a_e26;
  logic [3:0]  dividend_a_e26;
  logic        negative_b_e26;
  logic [7:0]  quotient_b_e26;
  logic [13:0] remainder_b_e26;
  logic        enough_e26;

  logic [15:0] step_a_e27;
  logic [15:0] step_b_e27;
  logic [1:0]  quotient_a_e27;
  logic [13:0] remainder_a_e27;
  logic [1:0]  quotient_b_e27;
  logic [13:0] remainder_b_e27;

  logic [12:0] quotient_a;
  logic [11:0] quotient_b;
  logic [11:0] position_clamped;
  logic [10:0] slope_magnitude;
  logic [11:0] slope_clamped;

  // One radix-4 division step on a partial remainder below the divisor, compared against
  // D, 2D and 3D at once; returns the quotient digit above the new remainder.
  // Select on the borrow of each difference, so that synthesis cannot share one subtractor
  // behind the compares and chain two carries.
  function automatic logic [15:0] divide_step(input logic [13:0] remainder,
                                              input logic [1:0] dividend_bits,
                                              input logic [13:0] divisor_value,
                                              input logic [14:0] triple_value);
    logic [16:0] shifted;
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    shifted = {1'b0, remainder, dividend_bits};
    minus_one = shifted - 17'(divisor_value);
    minus_two = shifted - {2'b0, divisor_value, 1'b0};
    minus_three = shifted - 17'(triple_value);
    if (!minus_three[16]) begin
      return {2'd3, minus_three[13:0]};
    end else if (!minus_two[16]) begin
      return {2'd2, minus_two[13:0]};
    end else if (!minus_one[16]) begin
      return {2'd1, minus_one[13:0]};
    end else begin
      return {2'd0, shifted[13:0]};
    end
  endfunction

  // Give only the digit of a step, for the last one
  function automatic logic [1:0] divide_digit(input logic [13:0] remainder,
                                              input logic [1:0] dividend_bits,
                                              input logic [13:0] divisor_value,
                                              input logic [14:0] triple_value);
    logic [15:0] shifted;
    shifted = {remainder, dividend_bits};
    if (shifted >= 16'(triple_value)) begin
      return 2'd3;
    end else if (shifted >= {1'b0, divisor_value, 1'b0}) begin
      return 2'd2;
    end else if (shifted >= 16'(divisor_value)) begin
      return 2'd1;
    end else begin
      return 2'd0;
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

  // Give D and 3D their own copy of the layer sums, away from the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_count_q <= '0;
      divisor_sum_z_q <= '0;
      divisor_sum_zz_q <= '0;
    end else begin
      divisor_count_q <= count;
      divisor_sum_z_q <= sum_z;
      divisor_sum_zz_q <= sum_zz;
    end
  end

  // Numerators and denominator

  // Form each numerator as one sum of two products
  assign numerator_a = 27'(sum_zz_q) * $signed({12'b0, sum_c_q}) - 27'(sum_z_q) * 27'(sum_zc_q);
  assign numerator_b = $signed({19'b0, count_q}) * 23'(sum_zc_q) - 23'(sum_z_q) * $signed({8'b0, sum_c_q});
  assign wide_z = 14'(divisor_sum_z_q);
  assign denominator = 14'(divisor_count_q) * 14'(divisor_sum_zz_q) - 14'(wide_z * wide_z);

  // Form 3D beside D, so that each division step compares against D, 2D and 3D at once
  assign triple = 15'(3) * (15'(divisor_count_q) * 15'(divisor_sum_zz_q) - 15'(wide_z * wide_z));

  // Keep a copy of D for each numerator to halve its fan-out, and flag the low bits of Nb,
  // which decide the carry of its negation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_a_q <= '0;
      numerator_b_q <= '0;
      denominator_a_q <= '0;
      denominator_b_q <= '0;
      triple_q <= '0;
      low_zero_b_q <= 1'b0;
      enough_e22 <= 1'b0;
    end else begin
      numerator_a_q <= numerator_a;
      numerator_b_q <= numerator_b;
      denominator_a_q <= denominator;
      denominator_b_q <= denominator;
      triple_q <= triple;
      low_zero_b_q <= numerator_b[5:0] == 6'd0;
      enough_e22 <= enough_q;
    end
  end

  // Division

  // Take position bit 12 (the clamp) and bits 11 and 10 from the top of Na in one radix-4 step,
  // the clamp being a compare against 4D
  assign head_dividend_a = numerator_a_q[25:10];
  assign head_clamp_a = head_dividend_a >= {denominator_a_q, 2'b00};
  assign head_minus_one_a = {1'b0, head_dividend_a} - 17'(denominator_a_q);
  assign head_minus_two_a = {1'b0, head_dividend_a} - {2'b0, denominator_a_q, 1'b0};
  assign head_minus_three_a = {1'b0, head_dividend_a} - 17'(triple_q);

  always_comb begin
    if (!head_minus_three_a[16]) begin
      head_quotient_a = 2'd3;
      head_remainder_a = head_minus_three_a[13:0];
    end else if (!head_minus_two_a[16]) begin
      head_quotient_a = 2'd2;
      head_remainder_a = head_minus_two_a[13:0];
    end else if (!head_minus_one_a[16]) begin
      head_quotient_a = 2'd1;
      head_remainder_a = head_minus_one_a[13:0];
    end else begin
      head_quotient_a = 2'd0;
      head_remainder_a = head_dividend_a[13:0];
    end
  end

  // Take slope bit 11 (the clamp) and bit 10 from the top of |Nb|. Invert a negative Nb and add
  // its +1 at bit 6 only when the six bits below are zero, which keeps a 22-bit negation off this path.
  assign head_negative_b = numerator_b_q[22];
  assign head_top_b = head_negative_b ? ~numerator_b_q[21:6] : numerator_b_q[21:6];
  assign head_dividend_b = 17'(head_top_b) + 17'(head_negative_b && low_zero_b_q);
  assign head_clamp_b = head_dividend_b >= {2'b00, denominator_b_q, 1'b0};
  assign head_minus_one_b = head_dividend_b - 17'(denominator_b_q);
  assign head_quotient_b = !head_minus_one_b[16];
  assign head_remainder_b = head_quotient_b ? head_minus_one_b[13:0] : head_dividend_b[13:0];
  assign head_low_b = head_negative_b ? 6'(-numerator_b_q[5:0]) : numerator_b_q[5:0];

  // Hold D, 3D and the dividend bits, which the next three stages read.
  // Each numerator has its own copy of D and 3D to keep their fan-out small.
  clock_gate u_hold_e23_gate (
    .clk         (clk),
    .enable      (go_e22),
    .test_enable (scan_en),
    .gated_clk   (hold_e23_clk)
  );

  always_ff @(posedge hold_e23_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_a_e23 <= '0;
      triple_a_e23 <= '0;
      divisor_b_e23 <= '0;
      triple_b_e23 <= '0;
      negative_a_e23 <= 1'b0;
      quotient_a_e23 <= '0;
      remainder_a_e23 <= '0;
      dividend_a_e23 <= '0;
      negative_b_e23 <= 1'b0;
      quotient_b_e23 <= '0;
      remainder_b_e23 <= '0;
      dividend_b_e23 <= '0;
      enough_e23 <= 1'b0;
    end else begin
      divisor_a_e23 <= denominator_a_q;
      triple_a_e23 <= triple_q;
      divisor_b_e23 <= denominator_b_q;
      triple_b_e23 <= triple_q;
      negative_a_e23 <= numerator_a_q[26];
      quotient_a_e23 <= {head_clamp_a, head_quotient_a};
      remainder_a_e23 <= head_remainder_a;
      dividend_a_e23 <= numerator_a_q[9:0];
      negative_b_e23 <= head_negative_b;
      quotient_b_e23 <= {head_clamp_b, head_quotient_b};
      remainder_b_e23 <= head_remainder_b;
      dividend_b_e23 <= head_low_b;
      enough_e23 <= enough_e22;
    end
  end

  // Continue with two quotient bits a stage, feeding 16 |Nb| as |Nb| and four zeros
  assign step_a_e24 = divide_step(remainder_a_e23, dividend_a_e23[9:8], divisor_a_e23, triple_a_e23);
  assign step_b_e24 = divide_step(remainder_b_e23, dividend_b_e23[5:4], divisor_b_e23, triple_b_e23);
  assign step_a_e25 = divide_step(remainder_a_e24, dividend_a_e23[7:6], divisor_a_e23, triple_a_e23);
  assign step_b_e25 = divide_step(remainder_b_e24, dividend_b_e23[3:2], divisor_b_e23, triple_b_e23);
  assign step_a_e26 = divide_step(remainder_a_e25, dividend_a_e23[5:4], divisor_a_e23, triple_a_e23);
  assign step_b_e26 = divide_step(remainder_b_e25, dividend_b_e23[1:0], divisor_b_e23, triple_b_e23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_a_e24 <= '0;
      remainder_a_e24 <= '0;
      quotient_b_e24 <= '0;
      remainder_b_e24 <= '0;
      quotient_a_e25 <= '0;
      remainder_a_e25 <= '0;
      quotient_b_e25 <= '0;
      remainder_b_e25 <= '0;
    end else begin
      quotient_a_e24 <= step_a_e24[15:14];
      remainder_a_e24 <= step_a_e24[13:0];
      quotient_b_e24 <= step_b_e24[15:14];
      remainder_b_e24 <= step_b_e24[13:0];
      quotient_a_e25 <= {quotient_a_e24, step_a_e25[15:14]};
      remainder_a_e25 <= step_a_e25[13:0];
      quotient_b_e25 <= {quotient_b_e24, step_b_e25[15:14]};
      remainder_b_e25 <= step_b_e25[13:0];
    end
  end

  // Hold the quotient so far to E28, with what the last two steps and the clamps need
  clock_gate u_hold_e26_gate (
    .clk         (clk),
    .enable      (go_e25),
    .test_enable (scan_en),
    .gated_clk   (hold_e26_clk)
  );

  always_ff @(posedge hold_e26_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_a_e26 <= '0;
      triple_a_e26 <= '0;
      divisor_b_e26 <= '0;
      triple_b_e26 <= '0;
      negative_a_e26 <= 1'b0;
      quotient_a_e26 <= '0;
      remainder_a_e26 <= '0;
      dividend_a_e26 <= '0;
      negative_b_e26 <= 1'b0;
      quotient_b_e26 <= '0;
      remainder_b_e26 <= '0;
      enough_e26 <= 1'b0;
    end else begin
      divisor_a_e26 <= divisor_a_e23;
      triple_a_e26 <= triple_a_e23;
      divisor_b_e26 <= divisor_b_e23;
      triple_b_e26 <= triple_b_e23;
      negative_a_e26 <= negative_a_e23;
      quotient_a_e26 <= {quotient_a_e23, quotient_a_e25, step_a_e26[15:14]};
      remainder_a_e26 <= step_a_e26[13:0];
      dividend_a_e26 <= dividend_a_e23[3:0];
      negative_b_e26 <= negative_b_e23;
      quotient_b_e26 <= {quotient_b_e23, quotient_b_e25, step_b_e26[15:14]};
      remainder_b_e26 <= step_b_e26[13:0];
      enough_e26 <= enough_e23;
    end
  end

  assign step_a_e27 = divide_step(remainder_a_e26, dividend_a_e26[3:2], divisor_a_e26, triple_a_e26);
  assign step_b_e27 = divide_step(remainder_b_e26, 2'b00, divisor_b_e26, triple_b_e26);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_a_e27 <= '0;
      remainder_a_e27 <= '0;
      quotient_b_e27 <= '0;
      remainder_b_e27 <= '0;
    end else begin
      quotient_a_e27 <= step_a_e27[15:14];
      remainder_a_e27 <= step_a_e27[13:0];
      quotient_b_e27 <= step_b_e27[15:14];
      remainder_b_e27 <= step_b_e27[13:0];
    end
  end

  // Finish the last two bits beside the clamps
  assign quotient_a = {quotient_a_e26, quotient_a_e27,
                       divide_digit(remainder_a_e27, dividend_a_e26[1:0], divisor_a_e26, triple_a_e26)};
  assign quotient_b = {quotient_b_e26, quotient_b_e27,
                       divide_digit(remainder_b_e27, 2'b00, divisor_b_e26, triple_b_e26)};

  // Clamps
  assign position_clamped = negative_a_e26 ? 12'd0 :
                            quotient_a[12] ? 12'd4095 : quotient_a[11:0];
  assign slope_magnitude = quotient_b[11] ? 11'd2047 : quotient_b[10:0];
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
