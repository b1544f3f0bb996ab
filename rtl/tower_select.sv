// Tower match and selection

module tower_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] pivot_fire,
  input  logic [191:0] confirm_fire,
  input  logic         valid_e2,
  input  logic [11:0]  bcid_e2,
  output logic         valid_e6,
  output logic [11:0]  bcid_e6,
  output logic         found_e6,
  output logic [7:0]   tower_e6
);

  logic [31:1][5:0] pivot;
  logic [31:0][5:0] confirm;
  logic [31:1][5:0] rows;
  logic [31:1][5:0] near;
  logic [31:0][5:0] match;
  logic [31:0]      row_found;
  logic [31:0][2:0] row_column;
  logic [7:0]       group_found;
  logic [7:0][4:0]  group_tower;
  logic [7:0]       group_found_e4;
  logic [7:0][4:0]  group_tower_e4;
  logic [1:0]       half_found;
  logic [1:0][6:0]  half_tower;
  logic [1:0]       half_found_e5;
  logic [1:0][6:0]  half_tower_e5;
  logic             valid_e3;
  logic             valid_e4;
  logic             valid_e5;
  logic [11:0]      bcid_delayed;

  assign pivot   = pivot_fire[191:6];
  assign confirm = confirm_fire;

  // Spread each confirm tower by one row, then by one column
  always_comb begin
    for (int h = 1; h < 32; h++) begin
      rows[h] = confirm[h - 1] | confirm[h];
      if (h < 31) begin
        rows[h] = rows[h] | confirm[h + 1];
      end
      near[h] = rows[h] | {rows[h][4:0], 1'b0} | {1'b0, rows[h][5:1]};
    end
  end

  // Match the pivot towers, leaving out row 0, which never fires
  assign match = {pivot & near, 6'b0};

  // Find the first match in each row
  always_comb begin
    for (int h = 0; h < 32; h++) begin
      row_found[h] = |match[h];
      row_column[h] = '0;
      for (int c = 5; c >= 0; c--) begin
        if (match[h][c]) begin
          row_column[h] = 3'(c);
        end
      end
    end
  end

  // Find the first match in each group of four rows
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_found[g] = |row_found[4*g +: 4];
      group_tower[g] = {2'd3, row_column[4*g + 3]};
      for (int r = 2; r >= 0; r--) begin
        if (row_found[4*g + r]) begin
          group_tower[g] = {2'(r), row_column[4*g + r]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_found_e4 <= '0;
      group_tower_e4 <= '0;
    end else begin
      group_found_e4 <= group_found;
      group_tower_e4 <= group_tower;
    end
  end

  // Find the first group in each half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_found[half] = |group_found_e4[4*half +: 4];
      half_tower[half] = {2'd3, group_tower_e4[4*half + 3]};
      for (int g = 2; g >= 0; g--) begin
        if (group_found_e4[4*half + g]) begin
          half_tower[half] = {2'(g), group_tower_e4[4*half + g]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_found_e5 <= '0;
      half_tower_e5 <= '0;
    end else begin
      half_found_e5 <= half_found;
      half_tower_e5 <= half_tower;
    end
  end

  // Take the lower half with a match
  // These registers follow the held fire inputs and keep their result until the next crossing with a BCID.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_e6 <= 1'b0;
      tower_e6 <= '0;
    end else begin
      found_e6 <= |half_found_e5;
      tower_e6 <= half_found_e5[0] ? {1'b0, half_tower_e5[0]} : {1'b1, half_tower_e5[1]};
    end
  end

  // Carry the crossing token
  // The vote holds the BCID until E5 at least, and one free-running stage carries it to E6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3     <= 1'b0;
      valid_e4     <= 1'b0;
      valid_e5     <= 1'b0;
      valid_e6     <= 1'b0;
      bcid_delayed <= '0;
      bcid_e6      <= '0;
    end else begin
      valid_e3     <= valid_e2;
      valid_e4     <= valid_e3;
      valid_e5     <= valid_e4;
      valid_e6     <= valid_e5;
      bcid_delayed <= bcid_e2;
      if (valid_e5) begin
        bcid_e6 <= bcid_delayed;
      end
    end
  end

endmodule
