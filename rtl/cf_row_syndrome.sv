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

  // column terms {1, alpha^3(126-c), alpha^(126-c)} of half-row 0 and half-row 1
  function automatic logic [SYNDROME_BITS-1:0] column_term(input int column);
    return {1'b1, s3_locator(column), s1_locator(column)};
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

  // half-row 0 arrives first and waits one cycle for half-row 1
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
