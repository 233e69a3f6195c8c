`timescale 1ns / 1ps

module lane_tb;

  localparam int Lane = 63;
  localparam int Reads = 256;
  localparam int Passes = 40;
  localparam int HeadDelay = 2;
  localparam int VoteDelay = 9;

  logic        clk;
  logic [1:0]  llr_magnitude;
  logic        llr_sign;
  logic [2:0]  accumulator;
  logic [5:0]  weight_limits;
  logic [5:0]  previous_limits;
  logic        first_iteration;
  logic [6:0]  read_row;
  logic        read_half;
  logic        output_pass;
  logic        delay_enable;
  logic [16:0] row_entry;
  logic        vote_half;
  logic        next_first_row;
  logic        next_last_row;
  logic [1:0]  syndrome_enable;
  logic        next_shift;
  logic        entry_enable;
  logic [14:0] syndrome_in;
  logic [14:0] syndrome_out;
  logic [16:0] entry_in;
  logic [16:0] entry_out;
  logic        hard_bit;
  logic [2:0]  accumulator_new;

  cf_lane #(
    .LANE (Lane)
  ) dut (
    .clk             (clk),
    .scan_en         (1'b0),
    .llr_magnitude   (llr_magnitude),
    .llr_sign        (llr_sign),
    .accumulator     (accumulator),
    .weight_limits   (weight_limits),
    .previous_limits (previous_limits),
    .first_iteration (first_iteration),
    .read_row        (read_row),
    .read_half       (read_half),
    .output_pass     (output_pass),
    .delay_enable    (delay_enable),
    .row_entry       (row_entry),
    .vote_half       (vote_half),
    .syndrome_enable (syndrome_enable),
    .entry_enable    (entry_enable),
    .next_first_row  (next_first_row),
    .next_last_row   (next_last_row),
    .next_shift      (next_shift),
    .syndrome_in     (syndrome_in),
    .syndrome_out    (syndrome_out),
    .entry_in        (entry_in),
    .entry_out       (entry_out),
    .hard_bit        (hard_bit),
    .accumulator_new (accumulator_new)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // behavioral lane arithmetic, in quarters
  function automatic int signed_llr(input logic sign, input logic [1:0] magnitude);
    return sign ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic int hard(input int weight_code, input logic sign, input logic [1:0] magnitude,
                              input int value);
    int sum;
    sum = weight_code * signed_llr(sign, magnitude) + 4 * value;
    if (sum > 0) return 0;
    if (sum < 0) return 1;
    return int'(sign);
  endfunction

  // for thresholds 4, 8 and 12, the largest magnitude below it (3 if none reaches it)
  function automatic logic [5:0] limits(input int weight_code);
    logic [5:0] result;
    for (int level = 1; level <= 3; level++) begin
      int below;
      below = 0;
      while (below < 3 && weight_code * (below + 1) < 4 * level) below++;
      result[2*level-2 +: 2] = 2'(below);
    end
    return result;
  endfunction

  function automatic int saturate(input int value);
    if (value > 3) return 3;
    if (value < -3) return -3;
    return value;
  endfunction

  function automatic int decode_accumulator(input logic [2:0] bits);
    return bits[2] ? int'(bits) - 8 : int'(bits);
  endfunction

  function automatic bit hits(input logic [16:0] entry, input int index);
    return (entry[7] && int'(entry[6:0]) == index) || (entry[15] && int'(entry[14:8]) == index);
  endfunction

  function automatic logic [16:0] random_entry(input int likely);
    logic [16:0] entry;
    entry = 17'($urandom);
    if ($urandom_range(0, 2) == 0) entry[6:0] = 7'(likely);
    if ($urandom_range(0, 2) == 0) entry[14:8] = 7'(likely);
    return entry;
  endfunction

  // GF(2^7) powers for the column syndromes
  logic [6:0] power [127];

  initial begin
    logic [6:0] element;
    element = 7'd1;
    for (int exponent = 0; exponent < 127; exponent++) begin
      power[exponent] = element;
      element = {element[5:0], 1'b0} ^ (element[6] ? 7'h09 : 7'h00);
    end
  end

  // stimulus and expected values of one pass
  logic        read_sign [Reads];
  logic [1:0]  read_magnitude [Reads];
  logic [2:0]  read_accumulator [Reads];
  logic [16:0] read_row_entry [Reads];
  int          expected_x [Reads];
  int          expected_a2 [Reads];
  int          expected_y [Reads];
  logic [16:0] column_entry [2];

  int checked;
  int failed;

  task automatic check(input string what, input int got, input int expected, input int pass_number,
                       input int read);
    checked++;
    if (got != expected) begin
      failed++;
      if (failed <= 10) begin
        $display("mismatch in pass %0d read %0d: %s is %0d, expected %0d", pass_number, read, what,
                 got, expected);
      end
    end
  endtask

  // inputs change just after the clock edge, clear of the gated clocks
  task automatic load_entries();
    entry_enable <= 1'b1;
    entry_in <= column_entry[0];
    @(posedge clk);
    #0.1;
    entry_in <= column_entry[1];
    @(posedge clk);
    #0.1;
    entry_enable <= 1'b0;
  endtask

  task automatic run_pass(input int pass_number, input bit first, input bit output_mode);
    int weight_now;
    int weight_before;
    int syndrome_s1 [2];
    int syndrome_s3 [2];
    int syndrome_p [2];

    weight_now = $urandom_range(0, 15);
    weight_before = $urandom_range(0, 15);
    syndrome_s1 = '{0, 0};
    syndrome_s3 = '{0, 0};
    syndrome_p = '{0, 0};

    // expected values
    for (int read = 0; read < Reads; read++) begin
      int row;
      int half;
      int a;
      int y_previous;
      int flip;
      int decoded;
      int vote;
      int a1;
      int x;
      int row_flip;
      int y;
      row = read / 2;
      half = read % 2;
      read_sign[read] = 1'($urandom);
      read_magnitude[read] = 2'($urandom);
      read_accumulator[read] = 3'($urandom_range(0, 6) + 5);
      read_row_entry[read] = random_entry(64 * half + Lane);
      a = first ? 0 : decode_accumulator(read_accumulator[read]);
      y_previous = hard(weight_before, read_sign[read], read_magnitude[read], a);
      flip = int'(hits(column_entry[half], row));
      decoded = int'(column_entry[half][16]) & int'(!first);
      vote = decoded == 0 ? 0 : ((y_previous ^ flip) != 0 ? -1 : 1);
      a1 = saturate(a + vote);
      x = hard(weight_now, read_sign[read], read_magnitude[read], a1);
      expected_x[read] = output_mode ? (y_previous ^ (decoded & flip)) : x;
      row_flip = int'(hits(read_row_entry[read], 64 * half + Lane));
      vote = read_row_entry[read][16] ? ((x ^ row_flip) != 0 ? -1 : 1) : 0;
      expected_a2[read] = saturate(a1 + vote);
      y = hard(weight_now, read_sign[read], read_magnitude[read], expected_a2[read]);
      expected_y[read] = y;
      if (y != 0) begin
        syndrome_p[half] ^= 1;
        if (row < 127) begin
          syndrome_s1[half] ^= int'(power[126 - row]);
          syndrome_s3[half] ^= int'(power[(3 * (126 - row)) % 127]);
        end
      end
    end

    // stage 1 inputs at cycle c, vote inputs at cycle c + 9
    for (int cycle = 0; cycle < Reads + VoteDelay + 2; cycle++) begin
      int read;
      int vote_read;
      read = cycle;
      vote_read = cycle - VoteDelay;
      delay_enable <= 1'b1;
      if (read < Reads) begin
        llr_sign <= read_sign[read];
        llr_magnitude <= read_magnitude[read];
        accumulator <= read_accumulator[read];
        weight_limits <= limits(weight_now);
        previous_limits <= limits(weight_before);
        first_iteration <= first;
        read_row <= 7'(read / 2);
        read_half <= 1'(read % 2);
        output_pass <= 1'b0;
      end
      if (read - 1 >= 0 && read - 1 < Reads) begin
        output_pass <= output_mode;
      end
      syndrome_enable <= 2'b00;
      next_shift <= 1'b0;
      next_first_row <= (vote_read + 1) / 2 == 0;
      next_last_row <= (vote_read + 1) / 2 == 127;
      if (vote_read >= 0 && vote_read < Reads) begin
        row_entry <= read_row_entry[vote_read];
        vote_half <= 1'(vote_read % 2);
        if (!output_mode) begin
          syndrome_enable <= vote_read % 2 == 0 ? 2'b01 : 2'b10;
        end
      end
      @(posedge clk);
      #0.1;
      if (read - HeadDelay + 1 >= 0 && read - HeadDelay + 1 < Reads) begin
        check("hard bit", int'(hard_bit), expected_x[read - HeadDelay + 1], pass_number,
              read - HeadDelay + 1);
      end
      if (!output_mode && vote_read >= 0 && vote_read < Reads) begin
        check("accumulator", decode_accumulator(accumulator_new), expected_a2[vote_read],
              pass_number, vote_read);
      end
    end
    delay_enable <= 1'b0;
    syndrome_enable <= 2'b00;

    // shift the column syndromes out, column Lane first
    if (!output_mode) begin
      check("syndrome of column k", int'(syndrome_out),
            (syndrome_p[0] << 14) | (syndrome_s3[0] << 7) | syndrome_s1[0], pass_number, -1);
      next_shift <= 1'b1;
      @(posedge clk);
      #0.1;
      syndrome_enable <= 2'b11;
      syndrome_in <= 15'h5a5a;
      @(posedge clk);
      #0.1;
      check("syndrome of column 64 + k", int'(syndrome_out),
            (syndrome_p[1] << 14) | (syndrome_s3[1] << 7) | syndrome_s1[1], pass_number, -1);
      @(posedge clk);
      #0.1;
      check("syndrome chain input", int'(syndrome_out), 16'h5a5a, pass_number, -1);
      next_shift <= 1'b0;
      syndrome_enable <= 2'b00;
    end
  endtask

  initial begin
    checked = 0;
    failed = 0;
    entry_enable = 1'b0;
    delay_enable = 1'b0;
    syndrome_enable = 2'b00;
    next_shift = 1'b0;
    next_first_row = 1'b0;
    next_last_row = 1'b0;
    syndrome_in = '0;
    row_entry = '0;
    @(posedge clk);
    #0.1;
    for (int pass_number = 0; pass_number < Passes; pass_number++) begin
      column_entry[0] = random_entry($urandom_range(0, 127));
      column_entry[1] = random_entry($urandom_range(0, 127));
      load_entries();
      run_pass(pass_number, pass_number % 4 == 0, pass_number % 5 == 4);
      check("entry chain output", int'(entry_out), int'(column_entry[0]), pass_number, -1);
    end
    $display("lane: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked == 0) begin
      $fatal(1, "lane check failed");
    end
    $finish;
  end

endmodule
