module cf_lane
  import cf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     scan_en,

  // read register bits
  input  logic [1:0]               llr_magnitude,
  input  logic                     llr_sign,
  input  logic [2:0]               accumulator,

  // first stage broadcast
  input  logic [5:0]               weight_limits,
  input  logic [5:0]               previous_limits,
  input  logic                     first_iteration,
  input  logic [6:0]               read_row,
  input  logic                     read_half,

  // second stage broadcast
  input  logic                     output_pass,

  // delay line and vote broadcast
  input  logic                     delay_enable,
  input  logic [ENTRY_BITS-1:0]    row_entry,
  input  logic                     vote_half,
  input  logic [1:0]               syndrome_enable,
  input  logic                     entry_enable,

  // syndrome controls, a cycle early
  input  logic                     next_first_row,
  input  logic                     next_last_row,
  input  logic                     next_shift,

  // column chains
  input  logic [SYNDROME_BITS-1:0] syndrome_in,
  output logic [SYNDROME_BITS-1:0] syndrome_out,
  input  logic [ENTRY_BITS-1:0]    entry_in,
  output logic [ENTRY_BITS-1:0]    entry_out,

  output logic                     hard_bit,
  output logic                     changed_bit,
  output logic [2:0]               accumulator_new
);

  localparam int DEPTH = AGE_VOTE - AGE_HEAD + 1;

  function automatic logic [2:0] thresholds(input logic [5:0] limits, input logic [1:0] magnitude);
    return {magnitude > limits[5:4], magnitude > limits[3:2], magnitude > limits[1:0]};
  endfunction

  function automatic logic flips(input logic [15:0] entry, input logic [6:0] index);
    return (entry[7] && entry[6:0] == index) || (entry[15] && entry[14:8] == index);
  endfunction

  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] entry1;

  // first stage
  logic       l1_sign;
  logic [2:0] l1_threshold;
  logic [2:0] l1_accumulator;
  logic       l1_previous;
  logic       l1_flip;
  logic       l1_decoded;

  logic [2:0] accumulator_read;

  assign accumulator_read = first_iteration ? 3'b000 : accumulator;

  always_ff @(posedge clk) begin
    l1_sign <= llr_sign;
    l1_threshold <= thresholds(weight_limits, llr_magnitude);
    l1_accumulator <= accumulator_read;
    l1_previous <= hard_decision(llr_sign, thresholds(previous_limits, llr_magnitude),
                                 accumulator_read);
    l1_flip <= read_half ? flips(entry1[15:0], read_row) : flips(entry0[15:0], read_row);
    l1_decoded <= (read_half ? entry1[ENTRY_DECODED] : entry0[ENTRY_DECODED]) && !first_iteration;
  end

  // second stage
  logic [2:0] a1;
  logic       column_bit;
  logic       output_bit;

  assign column_bit = l1_previous ^ l1_flip;
  assign output_bit = l1_previous ^ (l1_decoded & l1_flip);

  always_comb begin
    a1 = l1_accumulator;
    if (l1_decoded) begin
      a1 = column_bit ? saturate_down(l1_accumulator) : saturate_up(l1_accumulator);
    end
  end

  // delay line to the row vote
  logic                  delay_clk;
  logic [DEPTH-1:0][2:0] delay_a1;
  logic [DEPTH-1:0]      delay_x;
  logic [DEPTH-1:0]      delay_up;
  logic [DEPTH-1:0]      delay_down;

  cf_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (delay_enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_a1[0] <= a1;
    delay_x[0] <= output_pass ? output_bit : hard_decision(l1_sign, l1_threshold, a1);
    delay_up[0] <= hard_decision(l1_sign, l1_threshold, saturate_up(a1));
    delay_down[0] <= hard_decision(l1_sign, l1_threshold, saturate_down(a1));
    for (int stage = 1; stage < DEPTH; stage++) begin
      delay_a1[stage] <= delay_a1[stage-1];
      delay_x[stage] <= delay_x[stage-1];
      delay_up[stage] <= delay_up[stage-1];
      delay_down[stage] <= delay_down[stage-1];
    end
  end

  assign hard_bit = delay_x[0];

  // output bit against the channel decision, for the corrected-bit count
  logic diff;

  always_ff @(posedge delay_clk) begin
    diff <= output_bit ^ l1_sign;
  end

  assign changed_bit = diff;

  // row vote
  logic [6:0] column;
  logic       row_flip;
  logic       row_bit;
  logic       vote_bit;

  assign column = {vote_half, 6'(LANE)};
  assign row_flip = flips(row_entry[15:0], column);
  assign row_bit = delay_x[DEPTH-1] ^ row_flip;

  always_comb begin
    vote_bit = delay_x[DEPTH-1];
    if (row_entry[ENTRY_DECODED]) begin
      vote_bit = row_bit ? delay_down[DEPTH-1] : delay_up[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    accumulator_new <= delay_a1[DEPTH-1];
    if (row_entry[ENTRY_DECODED]) begin
      accumulator_new <= row_bit ? saturate_down(delay_a1[DEPTH-1])
                                 : saturate_up(delay_a1[DEPTH-1]);
    end
  end

  // column syndromes
  function automatic logic [SYNDROME_BITS-1:0] horner(input logic [SYNDROME_BITS-1:0] syndrome,
                                                      input logic bit_value, input logic first,
                                                      input logic last);
    logic [SYNDROME_BITS-1:0] next;
    next = {syndrome[14], gf_times_alpha3(syndrome[13:7]), gf_times_alpha(syndrome[6:0])};
    if (first) begin
      next = '0;
    end else if (last) begin
      next = syndrome;
    end
    return next ^ {bit_value, 6'd0, bit_value & !last, 6'd0, bit_value & !last};
  endfunction

  // These controls reach every syndrome bit, so each lane keeps its own copy.
  logic first_row;
  logic last_row;
  logic shift;

  always_ff @(posedge clk) begin
    first_row <= next_first_row;
    last_row <= next_last_row;
    shift <= next_shift;
  end

  logic [SYNDROME_BITS-1:0] syndrome0;
  logic [SYNDROME_BITS-1:0] syndrome1;
  logic                     syndrome0_clk;
  logic                     syndrome1_clk;

  cf_clock_gate u_syndrome0_gate (
    .clk       (clk),
    .enable    (syndrome_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (syndrome0_clk)
  );

  cf_clock_gate u_syndrome1_gate (
    .clk       (clk),
    .enable    (syndrome_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (syndrome1_clk)
  );

  // syndrome chain toward the solver
  always_ff @(posedge syndrome0_clk) begin
    syndrome0 <= shift ? syndrome1 : horner(syndrome0, vote_bit, first_row, last_row);
  end

  always_ff @(posedge syndrome1_clk) begin
    syndrome1 <= shift ? syndrome_in : horner(syndrome1, vote_bit, first_row, last_row);
  end

  assign syndrome_out = syndrome0;

  // Entries enter at the far end of the chain, so that each one lands in its own
  // column after 32 shifts.
  logic entry_clk;

  cf_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry0 <= entry1;
    entry1 <= entry_in;
  end

  assign entry_out = entry0;

endmodule
