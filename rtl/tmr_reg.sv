// Triplicated register

module tmr_reg #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic [2:0]       copy_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  input  logic [2:0]       inject,
  output logic [WIDTH-1:0] value,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_0;
  logic [WIDTH-1:0] copy_1;
  logic [WIDTH-1:0] copy_2;
  logic [WIDTH-1:0] next_value;

  // Vote bit by bit
  assign value = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);

  // Flag any copy that differs
  assign mismatch = (copy_0 != copy_1) || (copy_0 != copy_2);

  // Write back the vote unless the bus writes
  assign next_value = write ? wdata : value;

  // Copy 0
  always_ff @(posedge clk or negedge copy_rst_n[0]) begin
    if (!copy_rst_n[0]) begin
      copy_0 <= RESET_VALUE;
    end else if (inject[0]) begin
      copy_0 <= RESET_VALUE;
    end else begin
      copy_0 <= next_value;
    end
  end

  // Copy 1
  always_ff @(posedge clk or negedge copy_rst_n[1]) begin
    if (!copy_rst_n[1]) begin
      copy_1 <= RESET_VALUE;
    end else if (inject[1]) begin
      copy_1 <= RESET_VALUE;
    end else begin
      copy_1 <= next_value;
    end
  end

  // Copy 2
  always_ff @(posedge clk or negedge copy_rst_n[2]) begin
    if (!copy_rst_n[2]) begin
      copy_2 <= RESET_VALUE;
    end else if (inject[2]) begin
      copy_2 <= RESET_VALUE;
    end else begin
      copy_2 <= next_value;
    end
  end

endmodule
