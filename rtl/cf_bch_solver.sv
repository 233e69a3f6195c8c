module cf_bch_solver
  import cf_pkg::*;
(
  input  logic                     clk,
  input  logic [SYNDROME_BITS-1:0] syndrome,
  output logic [ENTRY_BITS-1:0]    entry
);

  // tables of log X, 126 - log X and -3 log X
  localparam logic [7*128-1:0] LOG = log_table(1, 0);
  localparam logic [7*128-1:0] INDEX = log_table(-1, 126);
  localparam logic [7*128-1:0] MINUS3LOG = log_table(-3, 0);
  localparam logic [15*128-1:0] ROOTS = root_table();

  logic [6:0] s1;
  logic [6:0] s3;

  assign s1 = syndrome[6:0];
  assign s3 = syndrome[13:7];

  // logarithms
  logic       s1_zero_1;
  logic       s3_zero_1;
  logic       parity_1;
  logic [6:0] single_index_1;
  logic [6:0] log_s3_1;
  logic [6:0] minus3log_s1_1;

  always_ff @(posedge clk) begin
    s1_zero_1 <= s1 == 7'd0;
    s3_zero_1 <= s3 == 7'd0;
    parity_1 <= syndrome[14];
    single_index_1 <= INDEX[7 * s1 +: 7];
    log_s3_1 <= LOG[7 * s3 +: 7];
    minus3log_s1_1 <= MINUS3LOG[7 * s1 +: 7];
  end

  // exponent of S3 / S1^3
  logic       s1_zero_2;
  logic       s3_zero_2;
  logic       parity_2;
  logic [6:0] single_index_2;
  logic [6:0] ratio_log_2;

  always_ff @(posedge clk) begin
    s1_zero_2 <= s1_zero_1;
    s3_zero_2 <= s3_zero_1;
    parity_2 <= parity_1;
    single_index_2 <= single_index_1;
    ratio_log_2 <= mod127_add(log_s3_1, minus3log_s1_1);
  end

  // roots of the quadratic
  logic       s1_zero_3;
  logic       s3_zero_3;
  logic       parity_3;
  logic       single_3;
  logic [6:0] single_index_3;
  logic       roots_3;
  logic [6:0] root0_3;
  logic [6:0] root1_3;

  always_ff @(posedge clk) begin
    s1_zero_3 <= s1_zero_2;
    s3_zero_3 <= s3_zero_2;
    parity_3 <= parity_2;
    single_3 <= ratio_log_2 == 7'd0;
    single_index_3 <= single_index_2;
    {roots_3, root1_3, root0_3} <= ROOTS[15 * ratio_log_2 +: 15];
  end

  // indices and acceptance
  logic [6:0] pair_index0;
  logic [6:0] pair_index1;
  logic [ENTRY_BITS-1:0] decision;

  assign pair_index0 = mod127_add(single_index_3, root0_3);
  assign pair_index1 = mod127_add(single_index_3, root1_3);

  always_comb begin
    decision = '0;
    if (s1_zero_3) begin
      if (s3_zero_3) begin
        decision = {1'b1, 8'd0, parity_3, 7'd127};
      end
    end else if (!s3_zero_3) begin
      if (single_3) begin
        decision = {1'b1, ~parity_3, 7'd127, 1'b1, single_index_3};
      end else if (!parity_3 && roots_3) begin
        decision = {1'b1, 1'b1, pair_index1, 1'b1, pair_index0};
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= decision;
  end

endmodule
