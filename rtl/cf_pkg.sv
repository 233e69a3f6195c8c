package cf_pkg;

  // frame and stream sizes
  localparam int ROWS = 128;
  localparam int READS = 2 * ROWS;
  localparam int OUT_DEPTH = 12;

  // lanes per broadcast copy, and solvers
  localparam int GROUP_LANES = 8;
  localparam int SOLVERS = 4;

  // syndrome {P, S3, S1}
  localparam int SYNDROME_BITS = 15;

  // decision entry {decoded, valid1, index1, valid0, index0}
  localparam int ENTRY_BITS = 17;
  localparam int ENTRY_DECODED = 16;
  localparam int ENTRY_VALID1 = 15;
  localparam int ENTRY_VALID0 = 7;

  // pipeline ages after a read
  localparam int SOLVER_LATENCY = 4;
  localparam int AGE_HEAD = 4;
  localparam int AGE_VOTE = 11;
  localparam int AGE_WRITE = 12;

  // idle cycles between row passes
  localparam int GAP_CYCLES = 45;

  // GF(2^7) with x^7 + x^3 + 1
  function automatic logic [6:0] gf_times_alpha(input logic [6:0] a);
    return {a[5:0], 1'b0} ^ (a[6] ? 7'b000_1001 : 7'b000_0000);
  endfunction

  function automatic logic [6:0] gf_times_alpha3(input logic [6:0] a);
    return gf_times_alpha(gf_times_alpha(gf_times_alpha(a)));
  endfunction

  function automatic logic [6:0] gf_multiply(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] product;
    logic [6:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // exponents modulo 127
  function automatic logic [6:0] mod127_add(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    logic [7:0] wrapped;
    sum = {1'b0, a} + {1'b0, b};
    wrapped = sum + 8'd1;
    return wrapped[7] ? wrapped[6:0] : sum[6:0];
  endfunction

  function automatic int mod127(input int value);
    return ((value % 127) + 127) % 127;
  endfunction

  // 7-bit tables, entry v at [7v +: 7]
  function automatic logic [7*128-1:0] power_table();
    logic [7*128-1:0] table_bits;
    logic [6:0] element;
    table_bits = '0;
    element = 7'd1;
    for (int exponent = 0; exponent < 127; exponent++) begin
      table_bits[7 * exponent +: 7] = element;
      element = gf_times_alpha(element);
    end
    return table_bits;
  endfunction

  // scaled and offset logarithms
  function automatic logic [7*128-1:0] log_table(input int scale, input int offset);
    logic [7*128-1:0] table_bits;
    logic [6:0] element;
    table_bits = '0;
    element = 7'd1;
    for (int exponent = 0; exponent < 127; exponent++) begin
      table_bits[7 * int'(element) +: 7] = 7'(mod127(offset + scale * exponent));
      element = gf_times_alpha(element);
    end
    return table_bits;
  endfunction

  // roots of Y^2 + Y = alpha^e + 1 as -log Y, bit 14 set where they exist
  function automatic logic [15*128-1:0] root_table();
    logic [15*128-1:0] table_bits;
    logic [7*128-1:0] logs;
    logic [6:0] constant;
    logic [6:0] root;
    logic [6:0] other_root;
    int exponent;
    table_bits = '0;
    logs = log_table(1, 0);
    for (int candidate = 2; candidate < 128; candidate++) begin
      root = 7'(candidate);
      other_root = root ^ 7'd1;
      constant = gf_multiply(root, root) ^ root ^ 7'd1;
      exponent = int'(logs[7 * int'(constant) +: 7]);
      if (constant != 7'd0 && !table_bits[15 * exponent + 14]) begin
        table_bits[15 * exponent +: 7] = 7'(mod127(-int'(logs[7 * int'(root) +: 7])));
        table_bits[15 * exponent + 7 +: 7] = 7'(mod127(-int'(logs[7 * int'(other_root) +: 7])));
        table_bits[15 * exponent + 14] = 1'b1;
      end
    end
    return table_bits;
  endfunction

  // magnitude that |L| must exceed for w |L| to reach 4, 8 and 12 (3 for never)
  function automatic logic [5:0] magnitude_limits(input logic [3:0] weight);
    logic [5:0] limits;
    for (int level = 0; level < 3; level++) begin
      limits[2*level +: 2] = 2'd3;
      for (int magnitude = 3; magnitude >= 1; magnitude--) begin
        if (int'(weight) * magnitude >= 4 * (level + 1)) begin
          limits[2*level +: 2] = 2'(magnitude - 1);
        end
      end
    end
    return limits;
  endfunction

  // hard decision of w L + 4 a from the sign of L and the reached thresholds
  function automatic logic hard_decision(input logic sign, input logic [2:0] threshold,
                                         input logic [2:0] accumulator);
    logic result;
    unique case (accumulator)
      3'b101: result = sign | ~threshold[2];
      3'b110: result = sign | ~threshold[1];
      3'b111: result = sign | ~threshold[0];
      3'b001: result = sign & threshold[0];
      3'b010: result = sign & threshold[1];
      3'b011: result = sign & threshold[2];
      default: result = sign;
    endcase
    return result;
  endfunction

  // accumulator plus one, held to +3
  function automatic logic [2:0] saturate_up(input logic [2:0] accumulator);
    return accumulator == 3'b011 ? 3'b011 : accumulator + 3'd1;
  endfunction

  // accumulator minus one, held to -3
  function automatic logic [2:0] saturate_down(input logic [2:0] accumulator);
    return accumulator == 3'b101 ? 3'b101 : accumulator - 3'd1;
  endfunction

endpackage
