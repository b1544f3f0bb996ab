// Strip centroid unit

module centroid #(
  parameter bit SHARED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic [71:0] strips_a,
  input  logic [5:0]  first_group_a,
  input  logic        enable_a,
  input  logic [71:0] strips_b,
  input  logic [5:0]  first_group_b,
  input  logic        enable_b,
  input  logic [5:0]  min_charge,
  output logic        valid_a,
  output logic [11:0] position_a,
  output logic        valid_b,
  output logic [11:0] position_b,
  output logic        go_e20
);

  logic go_e16;
  logic go_e17;
  logic go_e18;
  logic go_e19;

  logic [11:0] select_b;
  logic [5:0]  charge [12];
  logic [11:0] ahead [12];
  logic [11:0] winner;
  logic [5:0]  peak_charge;
  logic [3:0]  peak_index;
  logic [5:0]  minus_charge;
  logic [5:0]  plus_charge;
  logic [5:0]  peak_charge_q;
  logic [3:0]  peak_index_q;
  logic [5:0]  minus_charge_q;
  logic [5:0]  plus_charge_q;

  logic [5:0]  sum_group;
  logic        sum_enable;
  logic [7:0]  charge_sum;
  logic [5:0]  difference;
  logic        negative;
  logic        layer_valid;
  logic [8:0]  coarse;
  logic [7:0]  charge_sum_q;
  logic [5:0]  difference_q;
  logic        negative_q;
  logic        layer_valid_q;
  logic [8:0]  coarse_q;

  logic [9:0]  scaled_difference;
  logic [9:0]  triple_sum;
  logic [2:0]  offset;
  logic [2:0]  offset_q;
  logic        offset_negative_q;
  logic        divide_valid_q;
  logic [8:0]  divide_coarse_q;

  logic [11:0] position;

  // Pass the token along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_e16 <= 1'b0;
      go_e17 <= 1'b0;
      go_e18 <= 1'b0;
      go_e19 <= 1'b0;
      go_e20 <= 1'b0;
    end else begin
      go_e16 <= go;
      go_e17 <= go_e16;
      go_e18 <= go_e17;
      go_e19 <= go_e18;
      go_e20 <= go_e19;
    end
  end

  // Peak

  // Keep one copy of the layer select for each strip, so that its fan-out adds no buffer tree
  // to the peak path. The copies equal go_e16, and synthesis must keep them apart.
  if (SHARED) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_b <= '0;
      end else begin
        select_b <= {12{go}};
      end
    end
  end else begin : g_no_select
    assign select_b = '0;
  end

  // Take layer a, then layer b one cycle later
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      charge[s] = select_b[s] ? strips_b[6*s +: 6] : strips_a[6*s +: 6];
    end
  end

  // Compare every pair at once, the lower index winning a tie
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      ahead[i] = '0;
      for (int j = i + 1; j < 12; j++) begin
        ahead[i][j] = charge[i] >= charge[j];
      end
    end
  end

  // Mark the one strip that beats all others
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 12; j++) begin
        if (j > i) begin
          winner[i] &= ahead[i][j];
        end
        if (j < i) begin
          winner[i] &= !ahead[j][i];
        end
      end
    end
  end

  // Select the peak and its neighbours, with zero beyond either end
  always_comb begin
    peak_charge = '0;
    peak_index = '0;
    minus_charge = '0;
    plus_charge = '0;
    for (int s = 0; s < 12; s++) begin
      peak_charge |= {6{winner[s]}} & charge[s];
      peak_index |= {4{winner[s]}} & 4'(s);
      if (s > 0) begin
        minus_charge |= {6{winner[s]}} & charge[s-1];
      end
      if (s < 11) begin
        plus_charge |= {6{winner[s]}} & charge[s+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_charge_q <= '0;
      peak_index_q <= '0;
      minus_charge_q <= '0;
      plus_charge_q <= '0;
    end else begin
      peak_charge_q <= peak_charge;
      peak_index_q <= peak_index;
      minus_charge_q <= minus_charge;
      plus_charge_q <= plus_charge;
    end
  end

  // Sums

  assign sum_group = (SHARED && go_e17) ? first_group_b : first_group_a;
  assign sum_enable = (SHARED && go_e17) ? enable_b : enable_a;

  assign charge_sum = 8'(minus_charge_q) + 8'(peak_charge_q) + 8'(plus_charge_q);
  assign negative = minus_charge_q > plus_charge_q;
  assign difference = negative ? minus_charge_q - plus_charge_q : plus_charge_q - minus_charge_q;

  // Require a peak of at least MIN_CHARGE and never zero
  assign layer_valid = sum_enable && (peak_charge_q >= min_charge) && (peak_charge_q != '0);

  // Form 8 f + p, the centroid in whole strips
  assign coarse = {sum_group, 3'b000} + 9'(peak_index_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_sum_q <= '0;
      difference_q <= '0;
      negative_q <= 1'b0;
      layer_valid_q <= 1'b0;
      coarse_q <= '0;
    end else begin
      charge_sum_q <= charge_sum;
      difference_q <= difference;
      negative_q <= negative;
      layer_valid_q <= layer_valid;
      coarse_q <= coarse;
    end
  end

  // Divide

  // Count the multiples k of the sum, k = 1 to 4, that 8 |d| reaches
  assign scaled_difference = {1'b0, difference_q, 3'b000};
  assign triple_sum = {1'b0, charge_sum_q, 1'b0} + 10'(charge_sum_q);

  always_comb begin
    if (difference_q == '0) begin
      offset = 3'd0;
    end else if (scaled_difference >= {charge_sum_q, 2'b00}) begin
      offset = 3'd4;
    end else if (scaled_difference >= triple_sum) begin
      offset = 3'd3;
    end else if (scaled_difference >= {1'b0, charge_sum_q, 1'b0}) begin
      offset = 3'd2;
    end else if (scaled_difference >= {2'b00, charge_sum_q}) begin
      offset = 3'd1;
    end else begin
      offset = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
      offset_negative_q <= 1'b0;
      divide_valid_q <= 1'b0;
      divide_coarse_q <= '0;
    end else begin
      offset_q <= offset;
      offset_negative_q <= negative_q;
      divide_valid_q <= layer_valid_q;
      divide_coarse_q <= coarse_q;
    end
  end

  // Position

  assign position = offset_negative_q ? {divide_coarse_q, 3'b000} - 12'(offset_q)
                                      : {divide_coarse_q, 3'b000} + 12'(offset_q);

  // Load at E20, a shared unit keeping layer a one cycle longer
  if (SHARED) begin : g_second
    logic        pending_valid;
    logic [11:0] pending_position;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid <= 1'b0;
        pending_position <= '0;
      end else if (go_e18) begin
        pending_valid <= divide_valid_q;
        pending_position <= position;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_a <= 1'b0;
        position_a <= '0;
        valid_b <= 1'b0;
        position_b <= '0;
      end else if (go_e19) begin
        valid_a <= pending_valid;
        position_a <= pending_position;
        valid_b <= divide_valid_q;
        position_b <= position;
      end
    end
  end else begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_a <= 1'b0;
        position_a <= '0;
      end else if (go_e19) begin
        valid_a <= divide_valid_q;
        position_a <= position;
      end
    end

    assign valid_b = 1'b0;
    assign position_b = '0;
  end

endmodule
