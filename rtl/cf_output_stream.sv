module cf_output_stream #(
  parameter int OUT_DEPTH = 12
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_int_n,

  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_status,
  output logic        out_credit,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_status,
  output logic        dec_last
);

  localparam int INDEX_BITS = $clog2(OUT_DEPTH);

  logic [OUT_DEPTH-1:0][64:0] entries;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   fill;
  logic                  marker_pending;
  logic                  advance;
  logic                  pop;
  logic [64:0]           head;

  // the output register takes a new beat when it is empty or its beat leaves
  assign advance = ~dec_valid | dec_ready;
  assign pop = advance & ~marker_pending & (fill != '0);

  // fifo storage, each entry clocked only when it is written
  logic [OUT_DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_entry
    cf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (out_valid && write_index == INDEX_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [64:0] entry_q;

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= {out_status, out_data};
    end

    assign entries[entry] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (read_index == INDEX_BITS'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // index and fill updates are precomputed, so dec_ready only selects them
  logic [INDEX_BITS-1:0] write_index_next;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [INDEX_BITS:0]   fill_up;
  logic [INDEX_BITS:0]   fill_down;

  assign write_index_next = (write_index == INDEX_BITS'(OUT_DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign read_index_next = (read_index == INDEX_BITS'(OUT_DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign fill_up = fill + 1'b1;
  assign fill_down = fill - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (out_valid) begin
        write_index <= write_index_next;
      end
      if (pop) begin
        read_index <= read_index_next;
      end
      if (out_valid && !pop) begin
        fill <= fill_up;
      end else if (pop && !out_valid) begin
        fill <= fill_down;
      end
    end
  end

  // the marker beat comes from the output register alone and takes no fifo
  // entry and no credit
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      marker_pending <= 1'b1;
      dec_valid <= 1'b0;
      dec_status <= 1'b0;
      dec_last <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      out_credit <= pop;
      if (advance) begin
        marker_pending <= 1'b0;
        if (marker_pending) begin
          dec_valid <= 1'b1;
          dec_status <= 1'b1;
          dec_last <= 1'b1;
        end else begin
          dec_valid <= pop;
          dec_status <= pop & head[64];
          dec_last <= pop & head[64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dec_data <= marker_pending ? 64'd1 : head[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_int_n === 1'b1) begin
      assert (!(out_valid === 1'b1 && fill == (INDEX_BITS + 1)'(OUT_DEPTH)));
    end
  end

endmodule
