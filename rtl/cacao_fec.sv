module cacao_fec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [191:0] llr_data,
  input  logic         llr_cfg,
  input  logic         llr_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  output logic         dec_status,
  output logic         dec_last,

  input  logic         tx_in_valid,
  input  logic [255:0] tx_in_data,
  output logic         tx_out_valid,
  output logic [255:0] tx_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // the chains are stitched by the layout flow after placement
  assign scan_out = '0;

  // reset tree
  logic rst_ingress_next_n;
  logic rst_ingress_n;
  logic rst_core_n;
  logic rst_output_n;

  cf_reset_pipe u_reset (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_ingress_next_n (rst_ingress_next_n),
    .rst_ingress_n      (rst_ingress_n),
    .rst_core_n         (rst_core_n),
    .rst_output_n       (rst_output_n)
  );

  // llr ingress
  logic [1:0]   llr_wr_en;
  logic [7:0]   llr_wr_addr;
  logic [191:0] llr_wr_data;
  logic [1:0]   frame_full;
  logic [43:0]  frame_desc0;
  logic [43:0]  frame_desc1;
  logic [1:0]   frame_release;

  cf_ingress u_ingress (
    .clk            (clk),
    .rst_int_n      (rst_ingress_n),
    .rst_next_n     (rst_ingress_next_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_cfg        (llr_cfg),
    .llr_last       (llr_last),
    .buffer_wr_en   (llr_wr_en),
    .buffer_wr_addr (llr_wr_addr),
    .buffer_wr_data (llr_wr_data),
    .frame_full     (frame_full),
    .frame_desc0    (frame_desc0),
    .frame_desc1    (frame_desc1),
    .frame_release  (frame_release)
  );

  // llr buffers
  logic [1:0]   llr_rd_en;
  logic [7:0]   llr_rd_addr;
  logic [191:0] llr_rd_data0;
  logic [191:0] llr_rd_data1;

  cf_frame_buffer u_llr_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (llr_wr_en[0]),
    .wr_addr (llr_wr_addr),
    .wr_data (llr_wr_data),
    .rd_en   (llr_rd_en[0]),
    .rd_addr (llr_rd_addr),
    .rd_data (llr_rd_data0)
  );

  cf_frame_buffer u_llr_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (llr_wr_en[1]),
    .wr_addr (llr_wr_addr),
    .wr_data (llr_wr_data),
    .rd_en   (llr_rd_en[1]),
    .rd_addr (llr_rd_addr),
    .rd_data (llr_rd_data1)
  );

  // accumulator copies
  logic [1:0]   acc_rd_en;
  logic [7:0]   acc_rd_addr;
  logic [191:0] acc_rd_data0;
  logic [191:0] acc_rd_data1;
  logic [1:0]   acc_wr_en;
  logic [7:0]   acc_wr_addr;
  logic [191:0] acc_wr_data;

  cf_frame_buffer u_acc_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (acc_wr_en[0]),
    .wr_addr (acc_wr_addr),
    .wr_data (acc_wr_data),
    .rd_en   (acc_rd_en[0]),
    .rd_addr (acc_rd_addr),
    .rd_data (acc_rd_data0)
  );

  cf_frame_buffer u_acc_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (acc_wr_en[1]),
    .wr_addr (acc_wr_addr),
    .wr_data (acc_wr_data),
    .rd_en   (acc_rd_en[1]),
    .rd_addr (acc_rd_addr),
    .rd_data (acc_rd_data1)
  );

  // decode engine
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_status;
  logic        out_credit;

  cf_decode_core #(
    .LANES (64)
  ) u_core (
    .clk           (clk),
    .rst_int_n     (rst_core_n),
    .scan_en       (scan_en),
    .frame_full    (frame_full),
    .frame_desc0   (frame_desc0),
    .frame_desc1   (frame_desc1),
    .frame_release (frame_release),
    .llr_rd_en     (llr_rd_en),
    .llr_rd_addr   (llr_rd_addr),
    .llr_rd_data0  (llr_rd_data0),
    .llr_rd_data1  (llr_rd_data1),
    .acc_rd_en     (acc_rd_en),
    .acc_rd_addr   (acc_rd_addr),
    .acc_rd_data0  (acc_rd_data0),
    .acc_rd_data1  (acc_rd_data1),
    .acc_wr_en     (acc_wr_en),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_status    (out_status),
    .out_credit    (out_credit)
  );

  // decoded stream
  cf_output_stream #(
    .OUT_DEPTH (12)
  ) u_output (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_int_n  (rst_output_n),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_status (out_status),
    .out_credit (out_credit),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_status (dec_status),
    .dec_last   (dec_last)
  );

  // transmit pass-through
  cf_tx_pass u_tx (
    .clk          (clk),
    .tx_in_valid  (tx_in_valid),
    .tx_in_data   (tx_in_data),
    .tx_out_valid (tx_out_valid),
    .tx_out_data  (tx_out_data)
  );

endmodule
