// Fetch sequencer

module fetch_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Every crossing that enters the pipeline
  input  logic        frame_e2,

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

  logic [9:3]  frame_delay;
  logic        frame_e9;
  logic        valid_e7;
  logic        valid_e8;
  logic        valid_e9;
  logic [11:0] bcid_e9;
  logic        found_e9;
  logic [7:0]  tower_e9;

  logic        parity_good;
  logic        tower_ready;

  logic        locked;
  logic [11:0] local_bcid;
  logic [11:0] local_advanced;
  logic [11:0] run_bcid;
  logic [1:0]  run_length;
  logic [11:0] bcid_advanced;
  logic [11:0] run_advanced;
  logic        local_equal;
  logic        run_equal;
  logic        match;
  logic        mismatch;
  logic        consistent;
  logic        aligned;
  logic        slot;
  logic        aligned_e10;

  logic        slot_e11;
  logic        slot_e12;
  logic        go_e11;
  logic        go_e12;
  logic        go_e13;
  logic        go_e14;

  // Advance a BCID by one crossing, modulo 3564
  function automatic logic [11:0] advance(input logic [11:0] bcid);
    advance = (bcid == 12'd3563) ? 12'd0 : bcid + 12'd1;
  endfunction

  // Delay the crossing tokens to E9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      valid_e7    <= 1'b0;
      valid_e8    <= 1'b0;
      valid_e9    <= 1'b0;
    end else begin
      frame_delay <= {frame_delay[8:3], frame_e2};
      valid_e7    <= valid_e6;
      valid_e8    <= valid_e7;
      valid_e9    <= valid_e8;
    end
  end

  assign frame_e9 = frame_delay[9];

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

  // Check the crossing against the local BCID and the mismatch run
  // Both advanced values come from registers, so the compares and increments run side by side.
  assign bcid_advanced = advance(bcid_e9);
  assign run_advanced  = advance(run_bcid);
  assign local_equal   = bcid_e9 == local_advanced;
  assign run_equal     = bcid_e9 == run_bcid;

  assign match      = locked & valid_e9 & local_equal;
  assign mismatch   = locked & valid_e9 & ~local_equal;
  assign consistent = mismatch & (run_length != 2'd0) & run_equal;
  assign aligned    = (~locked & valid_e9) | (consistent & (run_length == 2'd2));
  assign slot       = frame_e9 & (locked | valid_e9);

  // Lock or advance the local BCID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked      <= 1'b0;
      local_bcid  <= '0;
      aligned_e10 <= 1'b0;
    end else if (slot) begin
      locked      <= 1'b1;
      local_bcid  <= aligned ? bcid_e9 : local_advanced;
      aligned_e10 <= aligned;
    end
  end

  // Crossings are at least three cycles apart, so the next one finds this value ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_advanced <= 12'd1;
    end else begin
      local_advanced <= advance(local_bcid);
    end
  end

  // Track the run of consistent mismatches
  // The run BCID matters only inside a run, so any crossing with a BCID may load it, and the load
  // waits for no compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
      run_bcid   <= '0;
    end else if (frame_e9) begin
      if (match || aligned) begin
        run_length <= '0;
      end else if (consistent) begin
        run_length <= run_length + 2'd1;
      end else if (mismatch) begin
        run_length <= 2'd1;
      end
      run_bcid <= valid_e9 ? bcid_advanced : run_advanced;
    end
  end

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
      bcid_e10       <= '0;
      band_e10       <= '0;
      phi_e10        <= '0;
      fetch_zero_e10 <= 1'b0;
    end else if (valid_e9) begin
      bcid_e10       <= bcid_e9;
      band_e10       <= word_e9[61:54];
      phi_e10        <= word_e9[53:48];
      fetch_zero_e10 <= ~match;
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

  // Give S as the latest fetch slot whose E10 lies at or before the port edge W
  // Its R0 then lies before the write edge W + 2.
  assign window_s_valid = locked;
  assign window_s_bcid  = local_bcid;

  // Delay the fetch slot to E13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_e10    <= 1'b0;
      slot_e11    <= 1'b0;
      slot_e12    <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      slot_e10    <= slot;
      slot_e11    <= slot_e10;
      slot_e12    <= slot_e11;
      clear_valid <= slot_e12;
    end
  end

  // Give C as the latest fetch slot whose E12 lies at or before W
  // Its clear edge E14 then lies at or before W + 2. The same register gives the slot to clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_c_valid <= 1'b0;
      window_c_bcid  <= '0;
      clear_all      <= 1'b0;
    end else if (slot_e11) begin
      window_c_valid <= 1'b1;
      window_c_bcid  <= local_bcid;
      clear_all      <= aligned_e10;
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
