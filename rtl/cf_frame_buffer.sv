module cf_frame_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [191:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [191:0] rd_data
);

  logic       chip_enable;
  logic [7:0] address;
  logic       mag_clk;
  logic       sign_clk;

  // chip enables stay low in scan shift
  assign chip_enable = (wr_en | rd_en) & ~scan_en;
  assign address = wr_en ? wr_addr : rd_addr;

  // the macros draw power on every clock edge, so their clocks run only in access cycles
  // one gate per macro, placed at its clock pin
  cf_clock_gate u_mag_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (mag_clk)
  );

  cf_clock_gate u_sign_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (sign_clk)
  );

  fakeram_256x128 u_mag (
    .clk     (mag_clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data[127:0]),
    .rd_out  (rd_data[127:0])
  );

  fakeram_256x64 u_sign (
    .clk     (sign_clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data[191:128]),
    .rd_out  (rd_data[191:128])
  );

  // a write and a read in one cycle would lose the read
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      assert (!(wr_en === 1'b1 && rd_en === 1'b1));
    end
  end

endmodule
