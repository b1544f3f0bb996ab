// Fetch sequencer

module fetch_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Selected tower
  input  logic        valid_e6,
  input  logic [11:0] bcid_e6,
  input  logic        found_e6,
  input  logic [7:0]  tower_e6,

  // Band map word
  input  logic [63:0] word_e9,

  // Read start for the buffers, consumed at E10
  output logic        read_start,
  output logic [47:0] first_group,
  output logic [1:0]  read_slot,
  output logic [7:0]  read_tag,

  // Fetch slot
  output logic        fetch_zero_e10,
  output logic        slot_e10,

  // Slot clear, consumed at E14
  output logic        clear_valid,
  output logic [1:0]  clear_slot,
  output logic        clear_all,

  // Arrival window
  output logic        window_s_valid,
  output logic [11:0] window_s_bcid,
  output logic        window_c_valid,
  output logic [11:0] window_c_bcid,

  // Crossing token
  output logic        go_e10,
  output logic        parity_event,
  output logic [7:0]  parity_tower,
  output logic [11:0] bcid_e10,
  output logic [7:0]  band_e10,
  output logic [5:0]  phi_e10,
  output logic        valid_e10,
  output logic        go_e15
);

  logic        valid_e7;
  logic        valid_e8;
  logic        valid_e9;
  logic [11:0] bcid_e9;
  logic        found_e9;
  logic [7:0]  tower_e9;

  logic        parity_good;
  logic        tower_ready;
  logic        slot_seen;
  logic [11:0] expected_bcid;
  logic        follows;

  logic        valid_e11;
  logic        valid_e12;
  logic        go_e11;
  logic        go_e12;
  logic        go_e13;
  logic        go_e14;

  // Delay the token to E9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
    end else begin
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
    end
  end

  // Take the tower fields at E9
  // They are held from E6 only up to E9, when the next crossing may load them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcid_e9  <= '0;
      found_e9 <= 1'b0;
      tower_e9 <= '0;
    end else if (valid_e8) begin
      bcid_e9  <= bcid_e6;
      found_e9 <= found_e6;
      tower_e9 <= tower_e6;
    end
  end

  // Check the band word parity
  assign parity_good = ~(^{word_e9[63], word_e9[61:31]}) & ~(^{word_e9[62], word_e9[30:0]});
  assign tower_ready = valid_e9 & found_e9;

  // Start the reads for a tower with good parity
  assign read_start  = tower_ready & parity_good;
  assign first_group = word_e9[47:0];
  assign read_slot   = bcid_e9[1:0];
  assign read_tag    = bcid_e9[9:2];

  // Compare with the previous fetch slot
  assign follows = slot_seen & (bcid_e9 == expected_bcid);

  // Send the token pulses at E10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e10    <= 1'b0;
      go_e10       <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      valid_e10    <= valid_e9;
      go_e10       <= read_start;
      parity_event <= tower_ready & ~parity_good;
    end
  end

  // Hold the crossing fields from E10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen      <= 1'b0;
      bcid_e10       <= '0;
      band_e10       <= '0;
      phi_e10        <= '0;
      fetch_zero_e10 <= 1'b0;
      expected_bcid  <= '0;
    end else if (valid_e9) begin
      slot_seen      <= 1'b1;
      bcid_e10       <= bcid_e9;
      band_e10       <= word_e9[61:54];
      phi_e10        <= word_e9[53:48];
      fetch_zero_e10 <= ~follows;
      expected_bcid  <= (bcid_e9 == 12'd3563) ? 12'd0 : bcid_e9 + 12'd1;
    end
  end

  // Keep the tower for a parity error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_tower <= '0;
    end else if (tower_ready) begin
      parity_tower <= tower_e9;
    end
  end

  assign slot_e10 = valid_e10;

  // Give S as the latest crossing whose E10 lies at or before the port edge W
  // Its R0 then lies before the write edge W + 2.
  assign window_s_valid = slot_seen;
  assign window_s_bcid  = bcid_e10;

  // Delay the token to E13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e11   <= 1'b0;
      valid_e12   <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      valid_e11   <= valid_e10;
      valid_e12   <= valid_e11;
      clear_valid <= valid_e12;
    end
  end

  // Give C as the latest crossing whose E12 lies at or before W
  // Its clear edge E14 then lies at or before W + 2. The same register gives the slot to clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_c_valid <= 1'b0;
      window_c_bcid  <= '0;
      clear_all      <= 1'b0;
    end else if (valid_e11) begin
      window_c_valid <= 1'b1;
      window_c_bcid  <= bcid_e10;
      clear_all      <= fetch_zero_e10;
    end
  end

  assign clear_slot = window_c_bcid[1:0];

  // Delay go to E15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_e11 <= 1'b0;
      go_e12 <= 1'b0;
      go_e13 <= 1'b0;
      go_e14 <= 1'b0;
      go_e15 <= 1'b0;
    end else begin
      go_e11 <= go_e10;
      go_e12 <= go_e11;
      go_e13 <= go_e12;
      go_e14 <= go_e13;
      go_e15 <= go_e14;
    end
  end

endmodule
