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

  // chip enables stay low in scan shift
  assign chip_enable = (wr_en | rd_en) & ~scan_en;
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_mag (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data[127:0]),
    .rd_out  (rd_data[127:0])
  );

  fakeram_256x64 u_sign (
    .clk     (clk),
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
