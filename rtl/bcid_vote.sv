// Crossing BCID vote

module bcid_vote (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] word_bcid,
  input  logic        frame_end,
  input  logic [7:0]  pass_e1,
  input  logic [95:0] bcid_e1,
  input  logic        done_e1,
  input  logic [7:0]  layer_enable,
  output logic        frame_e2,
  output logic        valid_e2,
  output logic [11:0] bcid_e2,
  output logic [7:0]  mask_e2,
  output logic        masked_event
);

  logic [27:0]      equal_next;
  logic [27:0]      equal_e1;
  logic [7:0][7:0]  same;
  logic [7:0][2:0]  agree;
  logic [7:0]       winner;
  logic [11:0]      crossing_bcid;
  logic [7:0]       mask_next;

  // Compare every pair of layer BCIDs
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        equal_next[pair] = word_bcid[12*i +: 12] == word_bcid[12*j +: 12];
        pair++;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equal_e1 <= '0;
    end else if (frame_end) begin
      equal_e1 <= equal_next;
    end
  end

  // Expand the pairs into a symmetric table
  always_comb begin
    int pair;
    pair = 0;
    same = '0;
    for (int i = 0; i < 8; i++) begin
      same[i][i] = 1'b1;
      for (int j = i + 1; j < 8; j++) begin
        same[i][j] = equal_e1[pair];
        same[j][i] = equal_e1[pair];
        pair++;
      end
    end
  end

  // Count the other passing layers that agree with each layer
  // A passing layer scores its count plus one, and the counts compare like the scores.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      agree[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          agree[i] = agree[i] + 3'(pass_e1[j] & same[i][j]);
        end
      end
    end
  end

  // Pick the passing layer with the most agreement, the lowest on a tie
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      winner[i] = pass_e1[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] & (~pass_e1[j] | (agree[i] > agree[j]));
      end
      for (int j = i + 1; j < 8; j++) begin
        winner[i] = winner[i] & (~pass_e1[j] | (agree[i] >= agree[j]));
      end
    end
  end

  // Take the winner's BCID and mask the layers that differ
  always_comb begin
    crossing_bcid = '0;
    for (int i = 0; i < 8; i++) begin
      crossing_bcid = crossing_bcid | ({12{winner[i]}} & bcid_e1[12*i +: 12]);
    end
    for (int l = 0; l < 8; l++) begin
      mask_next[l] = pass_e1[l] & |(winner & same[l]);
    end
  end

  // Register the vote
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_e2     <= 1'b0;
      valid_e2     <= 1'b0;
      masked_event <= 1'b0;
      bcid_e2      <= '0;
      mask_e2      <= '0;
    end else begin
      frame_e2     <= done_e1;
      valid_e2     <= done_e1 & |pass_e1;
      masked_event <= done_e1 & |(layer_enable & ~mask_next);
      if (done_e1) begin
        bcid_e2 <= crossing_bcid;
        mask_e2 <= mask_next;
      end
    end
  end

endmodule
