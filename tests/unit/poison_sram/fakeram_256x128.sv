module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS = 128;
  parameter int WORD_DEPTH = 256;
  parameter int ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [WORD_DEPTH];
  logic [BITS-1:0] read_word;
  logic [BITS-1:0] poison;
  logic            read_toggle = 1'b0;
  logic            seen_toggle = 1'b0;

  // accesses on the gated clock
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        read_word <= memory[addr_in];
        read_toggle <= ~read_toggle;
      end
    end
  end

  // Each edge of the free-running clock without a read gives a new random word, where a
  // real macro holds its last one, so a register that takes the output in any cycle but the
  // one after the read loses data. The port clock is gated, so the wrapper's clock is taken
  // by an upward name.
  always_ff @(posedge cf_frame_buffer.clk) begin
    seen_toggle <= read_toggle;
    for (int part = 0; part < BITS / 32; part++) begin
      poison[32*part +: 32] <= $urandom;
    end
  end

  assign rd_out = read_toggle != seen_toggle ? read_word : poison;

endmodule
