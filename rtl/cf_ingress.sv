module cf_ingress (
  input  logic         clk,
  input  logic         rst_int_n,
  input  logic         rst_next_n,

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

  logic       data_take;
  logic       frame_end;
  logic       at_last_beat;
  logic       accepted;
  logic [8:0] beat_count;

  assign data_take = llr_valid & llr_ready & ~llr_cfg;
  assign frame_end = data_take & llr_last;
  assign at_last_beat = beat_count == 9'd255;
  assign accepted = frame_end & at_last_beat;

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

  // buffer selection and back-pressure
  logic       fill_select;
  logic [1:0] held;
  logic [1:0] released;
  logic [1:0] held_on_accept;

  assign released = held & ~frame_release;
  assign held_on_accept = released | (fill_select ? 2'b10 : 2'b01);

  // The port inputs pick one of two precomputed states, so that the path
  // from the pins to these registers is a single select. Ready falls one edge
  // ahead of the unit's reset, so that no beat is taken on the reset edge.
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      fill_select <= 1'b0;
      held <= 2'b00;
      llr_ready <= 1'b0;
    end else if (accepted) begin
      fill_select <= ~fill_select;
      held <= held_on_accept;
      llr_ready <= ~held_on_accept[~fill_select] & rst_next_n;
    end else begin
      held <= released;
      llr_ready <= ~released[fill_select] & rst_next_n;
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

  // bookkeeping runs one cycle behind the port
  logic        config_seen;
  logic        first_seen;
  logic        drop_seen;
  logic [1:0]  accept_seen;
  logic [2:0]  config_count;
  logic [15:0] config_fields;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      config_seen <= 1'b0;
      first_seen <= 1'b0;
      drop_seen <= 1'b0;
      accept_seen <= 2'b00;
    end else begin
      config_seen <= llr_valid & llr_ready & llr_cfg;
      first_seen <= data_take & (beat_count == 9'd0);
      drop_seen <= frame_end & ~at_last_beat;
      accept_seen <= {accepted & fill_select, accepted & ~fill_select};
    end
  end

  always_ff @(posedge clk) begin
    config_count <= llr_data[2:0];
    config_fields <= llr_data[19:4];
  end

  // configuration in force
  logic [2:0]  config_iterations;
  logic [15:0] config_weights;
  logic        config_default;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      config_iterations <= 3'd4;
      config_weights <= {4{4'd4}};
      config_default <= 1'b1;
    end else if (config_seen) begin
      if (config_count == 3'd0) begin
        config_iterations <= 3'd1;
      end else if (config_count > 3'd4) begin
        config_iterations <= 3'd4;
      end else begin
        config_iterations <= config_count;
      end
      config_weights <= config_fields;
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
    end else if (accept_seen != 2'b00) begin
      dropped_count <= 8'd0;
      frame_number <= frame_number + 16'd1;
    end else if (drop_seen && dropped_count != 8'hff) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // the frame's own configuration and drop count, taken at its first beat
  logic [27:0] frame_setup;

  always_ff @(posedge clk) begin
    if (first_seen) begin
      frame_setup <= {dropped_count, config_default, config_weights, config_iterations};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_seen[0]) begin
      frame_desc0 <= {frame_number, frame_setup};
    end
    if (accept_seen[1]) begin
      frame_desc1 <= {frame_number, frame_setup};
    end
  end

  // the handoff comes with the descriptor, one edge after the last word is
  // written, so that the engine's first read can never meet that write
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      frame_full <= 2'b00;
    end else begin
      frame_full <= (frame_full | accept_seen) & ~frame_release;
    end
  end

endmodule
