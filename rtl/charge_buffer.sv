// Charge buffer of one layer

module charge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Strip port
  input  logic        strip_valid,
  input  logic [6:0]  strip_group,
  input  logic [23:0] strip_charge,
  input  logic [11:0] strip_bcid,

  // Arrival window
  input  logic        window_s_valid,
  input  logic [11:0] window_s_bcid,
  input  logic        window_c_valid,
  input  logic [11:0] window_c_bcid,

  // Fetch
  input  logic        read_start,
  input  logic [5:0]  first_group,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_tag,
  input  logic        fetch_zero_e10,

  // Slot clear
  input  logic        clear_valid,
  input  logic [1:0]  clear_slot,
  input  logic        clear_all,

  // Strips for the centroids
  output logic [71:0] strips_e15,
  output logic [5:0]  first_group_e15,
  output logic        strip_drop
);

  logic        port_valid;
  logic [6:0]  port_group;
  logic [23:0] port_charge;
  logic [11:0] port_bcid;

  logic        accept;
  logic [8:0]  write_address;
  logic        write_valid;
  logic [8:0]  write_address_q;

  logic        read_e10;
  logic        read_e11;
  logic        read_e12;
  logic        read_e13;
  logic        read_e14;
  logic        fetch_clk;
  logic [1:0]  fetch_slot;
  logic [5:0]  fetch_first;
  logic [7:0]  fetch_tag;
  logic [5:0]  next_first;
  logic        last_first;
  logic        fetch_enable;
  logic [8:0]  fetch_address;
  logic [7:0]  current_tag;

  logic        read_enable_q;
  logic        read_use_q;
  logic        check_use_q;

  logic        bypass_hit;
  logic [2:0]  bypass_valid;
  logic [23:0] bypass_charge [3];

  logic [3:0][127:0] written;
  logic [8:0]        lookup_address;
  logic              written_q;

  logic        check_clk;
  logic [7:0]  check_tag;
  logic [5:0]  check_first;
  logic [31:0] read_word;
  logic [23:0] checked;
  logic        word0_clk;
  logic        word1_clk;
  logic        output_clk;
  logic [23:0] word0;
  logic [23:0] word1;

  // Test a BCID for one to four crossings after the reference, modulo 3564
  // The distance is 4 (high_b - high_r) + (low_b - low_r), with bits 11..2 as high and 1..0 as low, so
  // the test needs only compares of the high parts and no subtract. The orbit wraps only from a
  // reference of 3560 to 3563 (high part 890) to a BCID of 0 to 3 (high part 0).
  function automatic logic in_window(input logic [11:0] bcid, input logic [11:0] reference);
    logic same_high;
    logic next_high;
    logic orbit_wrap;
    logic low_above;
    same_high  = bcid[11:2] == reference[11:2];
    next_high  = bcid[11:2] == reference[11:2] + 10'd1;
    orbit_wrap = (bcid[11:2] == 10'd0) && (reference[11:2] == 10'd890);
    low_above  = bcid[1:0] > reference[1:0];
    in_window  = (same_high && low_above) || ((next_high || orbit_wrap) && !low_above);
  endfunction

  // Sample the strip port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= strip_valid;
    end
  end

  // Keep the strip through a core reset
  // The SRAM's pin registers take its address and word while the reset spreads, so a write under way
  // then can only write this strip where it belongs.
  always_ff @(posedge clk) begin
    port_group  <= strip_group;
    port_charge <= strip_charge;
    port_bcid   <= strip_bcid;
  end

  // Check the arrival window
  assign accept = port_valid
                & (port_bcid < 12'd3564)
                & window_s_valid
                & window_c_valid
                & in_window(port_bcid, window_s_bcid)
                & in_window(port_bcid, window_c_bcid);
  assign write_address = {port_bcid[1:0], port_group};

  // Keep the write for the written bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_address_q <= '0;
      strip_drop      <= 1'b0;
    end else begin
      write_valid     <= accept;
      write_address_q <= write_address;
      strip_drop      <= port_valid & ~accept;
    end
  end

  // Mark the fetch edges E10 to E14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_e10 <= 1'b0;
      read_e11 <= 1'b0;
      read_e12 <= 1'b0;
      read_e13 <= 1'b0;
      read_e14 <= 1'b0;
    end else begin
      read_e10 <= read_start;
      read_e11 <= read_e10;
      read_e12 <= read_e11;
      read_e13 <= read_e12;
      read_e14 <= read_e13;
    end
  end

  // Hold the fetch fields from E10
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot  <= '0;
      fetch_first <= '0;
      fetch_tag   <= '0;
    end else begin
      fetch_slot  <= read_slot;
      fetch_first <= first_group;
      fetch_tag   <= read_tag;
    end
  end

  assign next_first = fetch_first + 6'd1;
  assign last_first = &fetch_first;

  // Address words 0, 1 and 2
  always_comb begin
    if (read_start) begin
      fetch_enable  = 1'b1;
      fetch_address = {read_slot, first_group, 1'b0};
      current_tag   = read_tag;
    end else if (read_e10) begin
      fetch_enable  = 1'b1;
      fetch_address = {fetch_slot, fetch_first, 1'b1};
      current_tag   = fetch_tag;
    end else begin
      // Group 2f + 2 is above 127 when f is 63, and that word is not read.
      fetch_enable  = read_e11 & ~last_first;
      fetch_address = {fetch_slot, next_first, 1'b0};
      current_tag   = fetch_tag;
    end
  end

  // Store the strips
  sram_tp_512x32 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (accept),
    .wr_addr   (write_address),
    .wr_data   ({port_bcid[9:2], port_charge}),
    .rd_en     (fetch_enable),
    .rd_addr   (fetch_address),
    .rd_data   (read_word)
  );

  // Follow each read to its check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_use_q    <= 1'b0;
      check_use_q   <= 1'b0;
    end else begin
      read_enable_q <= fetch_enable;
      read_use_q    <= read_enable_q & ~fetch_zero_e10;
      check_use_q   <= read_use_q;
    end
  end

  // Catch a write at the read edge
  // The write and read pin registers load at the same edge, so their addresses are compared on the
  // way in. The written charges, zeroed on a tag mismatch, travel beside the read data to the check.
  assign bypass_hit = accept & fetch_enable & (write_address == fetch_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid     <= '0;
      bypass_charge[0] <= '0;
      bypass_charge[1] <= '0;
      bypass_charge[2] <= '0;
    end else begin
      bypass_valid[0]  <= bypass_hit;
      bypass_valid[1]  <= bypass_valid[0];
      bypass_valid[2]  <= bypass_valid[1];
      bypass_charge[0] <= (port_bcid[9:2] == current_tag) ? port_charge : '0;
      bypass_charge[1] <= bypass_charge[0];
      bypass_charge[2] <= bypass_charge[1];
    end
  end

  // Keep the written bits by slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         bank_write;
    logic         bank_clear;
    logic         bank_clk;
    logic [127:0] bank;
    logic [127:0] bank_next;

    assign bank_write = write_valid & (write_address_q[8:7] == slot);
    assign bank_clear = clear_valid & (clear_all | (clear_slot == slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write | bank_clear),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Clear, then set, so that the write wins
    always_comb begin
      bank_next = bank_clear ? '0 : bank;
      if (bank_write) begin
        bank_next[write_address_q[6:0]] = 1'b1;
      end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= bank_next;
      end
    end

    assign written[slot] = bank;
  end

  // Look up the written bit
  // The address of each word is loaded at its read edge R, so the lookup in the next cycle sees the
  // bits as they stand after R, with the clear and the write of that edge already applied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_address <= '0;
      written_q      <= 1'b0;
    end else begin
      lookup_address <= {fetch_slot, read_e12 ? next_first : fetch_first, read_e11};
      written_q      <= written[lookup_address[8:7]][lookup_address[6:0]];
    end
  end

  // Hold the check fields from E12
  // The next crossing may load the fetch fields at E13, while the checks of this one run up to E15.
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (read_e11),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_tag   <= '0;
      check_first <= '0;
    end else begin
      check_tag   <= fetch_tag;
      check_first <= fetch_first;
    end
  end

  // Check the word
  always_comb begin
    if (!check_use_q) begin
      checked = '0;
    end else if (bypass_valid[2]) begin
      checked = bypass_charge[2];
    end else if (written_q && read_word[31:24] == check_tag) begin
      checked = read_word[23:0];
    end else begin
      checked = '0;
    end
  end

  // Hold word 0 from E13
  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (read_e12),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= '0;
    end else begin
      word0 <= checked;
    end
  end

  // Hold word 1 from E14
  clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (read_e13),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      word1 <= '0;
    end else begin
      word1 <= checked;
    end
  end

  // Load all twelve strips at E15
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_e14),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      strips_e15      <= '0;
      first_group_e15 <= '0;
    end else begin
      strips_e15      <= {checked, word1, word0};
      first_group_e15 <= check_first;
    end
  end

endmodule
