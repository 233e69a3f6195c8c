module cf_ingress (
  input  logic         clk,
  input  logic         rst_int_n,

  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [191:0] llr_data,
  input  logic         llr_cfg,
  input  logic         llr_last,

  output logic [1:0]   buffer_wr_en,
  output logic [7:0]   buffer_wr_addr,
  output logic [191:0] buffer_wr_data,

  output logic [1:0]   frame_full,
  output logic [43:0]  frame_desc0,
  output logic [43:0]  frame_desc1,
  input  logic [1:0]   frame_release
);

  logic       take;
  logic       data_take;
  logic       config_take;
  logic       first_beat;
  logic       frame_end;
  logic       accepted;
  logic       dropped;
  logic       fill_select;
  logic       fill_select_next;
  logic [1:0] held;
  logic [1:0] held_next;
  logic [8:0] beat_count;

  assign take = llr_valid & llr_ready;
  assign data_take = take & ~llr_cfg;
  assign config_take = take & llr_cfg;
  assign first_beat = beat_count == 9'd0;
  assign frame_end = data_take & llr_last;
  assign accepted = frame_end & (beat_count == 9'd255);
  assign dropped = frame_end & (beat_count != 9'd255);

  // buffer selection and back-pressure
  assign fill_select_next = fill_select ^ accepted;

  always_comb begin
    held_next = held & ~frame_release;
    if (accepted) begin
      held_next[fill_select] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      fill_select <= 1'b0;
      held <= 2'b00;
      llr_ready <= 1'b0;
    end else begin
      fill_select <= fill_select_next;
      held <= held_next;
      llr_ready <= ~held_next[fill_select_next];
    end
  end

  // data beats of the frame, held at 256 past its end
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      beat_count <= 9'd0;
    end else if (frame_end) begin
      beat_count <= 9'd0;
    end else if (data_take && !beat_count[8]) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // configuration in force
  logic [2:0]  config_iterations;
  logic [15:0] config_weights;
  logic        config_default;
  logic [2:0]  requested_iterations;

  assign requested_iterations = llr_data[2:0];

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      config_iterations <= 3'd4;
      config_weights <= {4{4'd4}};
      config_default <= 1'b1;
    end else if (config_take) begin
      if (requested_iterations == 3'd0) begin
        config_iterations <= 3'd1;
      end else if (requested_iterations > 3'd4) begin
        config_iterations <= 3'd4;
      end else begin
        config_iterations <= requested_iterations;
      end
      config_weights <= llr_data[19:4];
      config_default <= 1'b0;
    end
  end

  // drop count and frame number
  logic [7:0]  dropped_count;
  logic [15:0] frame_number;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      dropped_count <= 8'd0;
      frame_number <= 16'd0;
    end else if (accepted) begin
      dropped_count <= 8'd0;
      frame_number <= frame_number + 16'd1;
    end else if (dropped && dropped_count != 8'hff) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // the frame's own configuration and drop count, taken at its first beat
  logic [27:0] frame_setup;

  always_ff @(posedge clk) begin
    if (data_take && first_beat) begin
      frame_setup <= {dropped_count, config_default, config_weights, config_iterations};
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && !fill_select) begin
      frame_desc0 <= {frame_number, frame_setup};
    end
    if (accepted && fill_select) begin
      frame_desc1 <= {frame_number, frame_setup};
    end
  end

  // buffer write, with the signs moved to the 64-bit macro
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 64; lane++) begin
      buffer_wr_data[2*lane +: 2] <= llr_data[3*lane +: 2];
      buffer_wr_data[128 + lane] <= llr_data[3*lane + 2];
    end
    buffer_wr_addr <= beat_count[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      buffer_wr_en <= 2'b00;
    end else begin
      buffer_wr_en[0] <= data_take & ~beat_count[8] & ~fill_select;
      buffer_wr_en[1] <= data_take & ~beat_count[8] & fill_select;
    end
  end

  // the handoff waits one edge after the last write is issued, so that the
  // engine's first read can never meet that write
  logic [1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      written <= 2'b00;
      frame_full <= 2'b00;
    end else begin
      written[0] <= accepted & ~fill_select;
      written[1] <= accepted & fill_select;
      frame_full <= (frame_full | written) & ~frame_release;
    end
  end

endmodule
