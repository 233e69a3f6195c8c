module cf_row_syndrome
  import cf_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic                     clk,
  input  logic [LANES-1:0]         hard_bits,
  input  logic                     load,
  output logic [SYNDROME_BITS-1:0] syndrome
);

  localparam logic [7*128-1:0] POWERS = power_table();

  // column terms {P, S3, S1}
  function automatic logic [SYNDROME_BITS-1:0] column_term(input int column);
    if (column == ROWS - 1) begin
      return {1'b1, 14'd0};
    end
    return {1'b1, POWERS[7 * mod127(3 * (126 - column)) +: 7], POWERS[7 * (126 - column) +: 7]};
  endfunction

  logic [SYNDROME_BITS-1:0] half0_sum;
  logic [SYNDROME_BITS-1:0] half1_sum;

  always_comb begin
    half0_sum = '0;
    half1_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      half0_sum = half0_sum ^ ({SYNDROME_BITS{hard_bits[lane]}} & column_term(lane));
      half1_sum = half1_sum ^ ({SYNDROME_BITS{hard_bits[lane]}} & column_term(LANES + lane));
    end
  end

  // half-row 0 sum
  logic [SYNDROME_BITS-1:0] half0_q;

  always_ff @(posedge clk) begin
    half0_q <= half0_sum;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      syndrome <= half0_q ^ half1_sum;
    end
  end

endmodule
