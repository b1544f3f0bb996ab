// Candidate output

module cand_out #(
  parameter bit FIT_QUALITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_e10,
  input  logic        go_e10,
  input  logic [11:0] bcid_e10,
  input  logic [7:0]  band_e10,
  input  logic [5:0]  phi_e10,
  input  logic        fit_ok,
  input  logic [11:0] position_e28,
  input  logic        window_ok,
  input  logic [7:0]  angle_e29,
  input  logic [7:0]  quality_e31,
  input  logic        quality_ok,
  output logic        cand_valid,
  output logic [53:0] cand_data,
  output logic        event_cand,
  output logic        event_few_layers,
  output logic        event_window,
  output logic        event_quality
);

  // Copies of the crossing's fields, three edges apart
  localparam int COPIES = 6;

  logic [31:11] go_pipe;

  logic        fields_e29_clk;
  logic [25:0] fields_e29;
  logic [11:0] position_e29;
  logic        fit_ok_e29;

  logic accept_quality;
  logic accept;

  // Pass the token along, E11 to E31
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_pipe <= '0;
    end else begin
      go_pipe <= {go_pipe[30:11], go_e10};
    end
  end

  // Copy BCID, band and phi at E11, E14, ... E26, each on the token
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic        enable;
    logic        copy_clk;
    logic [25:0] source;
    logic [25:0] fields;

    if (i == 0) begin : g_first
      assign enable = go_e10;
      assign source = {bcid_e10, band_e10, phi_e10};
    end else begin : g_next
      assign enable = go_pipe[10 + 3 * i];
      assign source = g_copy[i-1].fields;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= source;
      end
    end
  end

  // Join the fit results at E29, while position_e28 and fit_ok still hold
  clock_gate u_fields_e29_gate (
    .clk         (clk),
    .enable      (go_pipe[28]),
    .test_enable (scan_en),
    .gated_clk   (fields_e29_clk)
  );

  always_ff @(posedge fields_e29_clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_e29 <= '0;
      position_e29 <= '0;
      fit_ok_e29 <= 1'b0;
    end else begin
      fields_e29 <= g_copy[COPIES-1].fields;
      position_e29 <= position_e28;
      fit_ok_e29 <= fit_ok;
    end
  end

  // Drop in order: too few layers, window, quality
  assign accept_quality = !FIT_QUALITY || quality_ok;
  assign accept = go_pipe[31] && fit_ok_e29 && window_ok && accept_quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
      event_cand <= 1'b0;
      event_few_layers <= 1'b0;
      event_window <= 1'b0;
      event_quality <= 1'b0;
    end else begin
      cand_valid <= accept;
      if (accept) begin
        cand_data <= {fields_e29, position_e29, angle_e29, FIT_QUALITY ? quality_e31 : 8'd0};
      end else begin
        cand_data <= '0;
      end
      event_cand <= accept;
      event_few_layers <= go_pipe[31] && !fit_ok_e29;
      event_window <= go_pipe[31] && fit_ok_e29 && !window_ok;
      event_quality <= go_pipe[31] && fit_ok_e29 && window_ok && !accept_quality;
    end
  end

endmodule
