// Pad frame receiver

module pad_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [39:0] pad_word,
  input  logic        pad_valid,
  input  logic        pad_sof,
  input  logic        layer_enable,
  output logic [11:0] word_bcid,
  output logic        frame_end,
  output logic        pass_e1,
  output logic [11:0] bcid_e1,
  output logic [95:0] hits,
  output logic        done_e1
);

  localparam logic [3:0]  HEADER = 4'hA;
  localparam logic [11:0] BCID_LIMIT = 12'd3564;

  logic [39:0] port_word;
  logic        port_valid;
  logic        port_sof;
  logic        last_word0;
  logic        last_word1;
  logic        word1;
  logic        word2;
  logic [35:0] word0_hits;
  logic [75:0] early_hits;
  logic [19:0] late_hits;
  logic [7:0]  crc_state;
  logic        frame_good;
  logic        crc_ok;
  logic        bcid_ok;
  logic        word1_clk;
  logic        word2_clk;

  // Advance the CRC-8 (x^8+x^2+x+1) by one word, most significant bit first
  function automatic logic [7:0] crc_update(input logic [7:0] crc_in, input logic [39:0] data);
    logic [7:0] crc;
    crc = crc_in;
    for (int i = 39; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // Sample the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word  <= '0;
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_word  <= pad_word;
      port_valid <= pad_valid;
      port_sof   <= pad_sof;
    end
  end

  // Find the word held in the port register
  assign word1 = ~port_sof & last_word0;
  assign word2 = ~port_sof & last_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word0 <= 1'b0;
      last_word1 <= 1'b0;
    end else begin
      last_word0 <= port_sof;
      last_word1 <= word1;
    end
  end

  assign frame_end = word2;
  assign word_bcid = port_word[19:8];

  // Keep the hits of word 0 for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_hits <= '0;
    end else begin
      word0_hits <= port_word[35:0];
    end
  end

  // Check words 0 and 1 as they pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state  <= '0;
      frame_good <= 1'b0;
    end else if (port_sof) begin
      crc_state  <= crc_update(8'h00, port_word);
      frame_good <= port_valid & (port_word[39:36] == HEADER);
    end else begin
      crc_state  <= crc_update(crc_state, port_word);
      frame_good <= frame_good & port_valid;
    end
  end

  // Run word 2 and its check bits through the CRC, which leaves zero on a good frame
  assign crc_ok  = crc_update(crc_state, port_word) == 8'h00;
  assign bcid_ok = port_word[19:8] < BCID_LIMIT;

  // Load hits 95..20 with word 1 and the rest with word 2
  // Word 1 of the next frame is loaded at E3 or later, after the majority has read these hits.
  clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_hits <= '0;
    end else begin
      early_hits <= {word0_hits, port_word};
    end
  end

  clock_gate u_word2_gate (
    .clk         (clk),
    .enable      (word2),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_hits <= '0;
      bcid_e1   <= '0;
      pass_e1   <= 1'b0;
    end else begin
      late_hits <= port_word[39:20];
      bcid_e1   <= port_word[19:8];
      pass_e1   <= frame_good & port_valid & crc_ok & bcid_ok & layer_enable;
    end
  end

  assign hits = {early_hits, late_hits};

  // Flag the end of a complete frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_e1 <= 1'b0;
    end else begin
      done_e1 <= word2;
    end
  end

endmodule
