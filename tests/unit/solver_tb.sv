`timescale 1ns / 1ps

module solver_tb;

  localparam int Latency = 4;
  localparam int Inputs = 1 << 15;

  logic        clk;
  logic [14:0] syndrome;
  logic [16:0] entry;

  cf_bch_solver dut (
    .clk      (clk),
    .syndrome (syndrome),
    .entry    (entry)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // reference syndromes of every pattern of up to two errors
  logic [6:0] power [127];
  logic       expected_decoded [Inputs];
  int         expected_count [Inputs];
  int         expected_index [Inputs][2];

  function automatic logic [14:0] position_syndrome(input int index);
    int cube;
    if (index == 127) begin
      return 15'h4000;
    end
    cube = (3 * (126 - index)) % 127;
    return {1'b1, power[cube], power[126 - index]};
  endfunction

  task automatic record(input logic [14:0] value, input int count, input int first, input int second);
    if (expected_decoded[value]) begin
      $error("two patterns of weight two or less share syndrome %h", value);
    end
    expected_decoded[value] = 1'b1;
    expected_count[value] = count;
    expected_index[value][0] = first;
    expected_index[value][1] = second;
  endtask

  initial begin
    logic [6:0] element;
    element = 7'd1;
    for (int exponent = 0; exponent < 127; exponent++) begin
      power[exponent] = element;
      element = {element[5:0], 1'b0} ^ (element[6] ? 7'h09 : 7'h00);
    end
    for (int value = 0; value < Inputs; value++) begin
      expected_decoded[value] = 1'b0;
    end
    record(15'd0, 0, 0, 0);
    for (int first = 0; first < 128; first++) begin
      record(position_syndrome(first), 1, first, 0);
      for (int second = first + 1; second < 128; second++) begin
        record(position_syndrome(first) ^ position_syndrome(second), 2, first, second);
      end
    end
  end

  // one input per cycle
  int checked;
  int failed;
  int decodable;

  function automatic bit entry_matches(input logic [16:0] result, input int value);
    int count;
    bit hit0;
    bit hit1;
    if (result[16] !== expected_decoded[value]) begin
      return 1'b0;
    end
    if (!expected_decoded[value]) begin
      return 1'b1;
    end
    count = int'(result[7]) + int'(result[15]);
    if (count != expected_count[value]) begin
      return 1'b0;
    end
    hit0 = 1'b0;
    hit1 = 1'b0;
    if (count == 2 && result[6:0] == result[14:8]) begin
      return 1'b0;
    end
    for (int slot = 0; slot < count; slot++) begin
      if (result[7] && int'(result[6:0]) == expected_index[value][slot]) hit0 = 1'b1;
      if (result[15] && int'(result[14:8]) == expected_index[value][slot]) hit1 = 1'b1;
    end
    return (!result[7] || hit0) && (!result[15] || hit1);
  endfunction

  initial begin
    checked = 0;
    failed = 0;
    decodable = 0;
    syndrome = '0;
    @(posedge clk);
    for (int value = 0; value < Inputs + Latency; value++) begin
      if (value < Inputs) begin
        syndrome <= 15'(value);
      end
      @(posedge clk);
      #0.1;
      if (value >= Latency - 1 && value - (Latency - 1) < Inputs) begin
        int tested;
        tested = value - (Latency - 1);
        checked++;
        if (expected_decoded[tested]) decodable++;
        if (!entry_matches(entry, tested)) begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: syndrome %h gives %h, expected decoded %0d with %0d errors at %0d %0d",
                     tested, entry, expected_decoded[tested], expected_count[tested],
                     expected_index[tested][0], expected_index[tested][1]);
          end
        end
      end
    end
    $display("solver: %0d inputs, %0d decodable", checked, decodable);
    $display("solver: %0d passed, %0d failed", checked - failed, failed);
    if (failed != 0 || checked != Inputs) begin
      $fatal(1, "solver check failed");
    end
    $finish;
  end

endmodule
