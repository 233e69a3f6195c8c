module cf_decode_core
  import cf_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         rst_int_n,
  input  logic         scan_en,
  input  logic [1:0]   frame_full,
  input  logic [43:0]  frame_desc0,
  input  logic [43:0]  frame_desc1,
  output logic [1:0]   frame_release,
  output logic [1:0]   llr_rd_en,
  output logic [7:0]   llr_rd_addr,
  input  logic [191:0] llr_rd_data0,
  input  logic [191:0] llr_rd_data1,
  output logic [1:0]   acc_rd_en,
  output logic [7:0]   acc_rd_addr,
  input  logic [191:0] acc_rd_data0,
  input  logic [191:0] acc_rd_data1,
  output logic [1:0]   acc_wr_en,
  output logic [7:0]   acc_wr_addr,
  output logic [191:0] acc_wr_data,
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_status,
  input  logic         out_credit
);

  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int CHAIN_LANES = LANES / SOLVERS;
  localparam int SELECTS = 12;

  // weight of an iteration
  function automatic logic [3:0] pass_weight(input logic [15:0] weights, input logic [2:0] number);
    logic [3:0] weight;
    unique case (number)
      3'd1: weight = weights[3:0];
      3'd2: weight = weights[7:4];
      3'd3: weight = weights[11:8];
      3'd4: weight = weights[15:12];
      default: weight = 4'd0;
    endcase
    return weight;
  endfunction

  // sequencer
  typedef enum logic [1:0] {
    IDLE,
    ROW_PASS,
    GAP,
    OUTPUT_PASS
  } phase_t;

  phase_t      phase;
  logic [7:0]  slot;
  logic [5:0]  gap_count;
  logic [2:0]  iteration;
  logic [2:0]  frame_iterations;
  logic [15:0] frame_weights;
  logic        frame_default;
  logic [7:0]  frame_dropped;
  logic [15:0] frame_number;
  logic        frame_buffer;
  logic        next_buffer;
  logic        acc_last;
  logic        write_copy;
  logic [3:0]  credits;
  logic        status_pending;
  logic [2:1]  status_wait;
  logic [63:0] status_word;
  logic [7:0]  rows_ok;
  logic [7:0]  cols_ok;
  logic        column_running;
  logic [5:0]  column_step;
  logic        column_final;

  logic        row_fire;
  logic        out_fire;
  logic        status_fire;
  logic        last_out;
  logic        start_frame;
  logic [43:0] next_desc;

  assign row_fire = phase == ROW_PASS;
  assign out_fire = phase == OUTPUT_PASS && credits != 4'd0 && !status_pending;
  assign status_fire = status_pending && credits != 4'd0;
  assign last_out = out_fire && slot == 8'(READS - 1);
  assign start_frame = frame_full[next_buffer] && (phase == IDLE || last_out);
  assign next_desc = next_buffer ? frame_desc1 : frame_desc0;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      phase <= IDLE;
      slot <= '0;
      gap_count <= '0;
      iteration <= 3'd1;
      frame_iterations <= 3'd4;
      frame_buffer <= 1'b0;
      next_buffer <= 1'b0;
      acc_last <= 1'b0;
      write_copy <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          slot <= '0;
        end
        ROW_PASS: begin
          slot <= slot + 8'd1;
          if (slot == 8'd0) begin
            write_copy <= ~acc_last;
          end
          if (slot == 8'(READS - 1)) begin
            phase <= GAP;
            gap_count <= '0;
            acc_last <= ~acc_last;
          end
        end
        GAP: begin
          gap_count <= gap_count + 6'd1;
          if (gap_count == 6'(GAP_CYCLES - 1)) begin
            slot <= '0;
            if (iteration == frame_iterations) begin
              phase <= OUTPUT_PASS;
            end else begin
              iteration <= iteration + 3'd1;
              phase <= ROW_PASS;
            end
          end
        end
        OUTPUT_PASS: begin
          if (out_fire) begin
            slot <= slot + 8'd1;
          end
          if (last_out) begin
            phase <= IDLE;
          end
        end
      endcase

      if (start_frame) begin
        phase <= ROW_PASS;
        slot <= '0;
        iteration <= 3'd1;
        frame_iterations <= next_desc[2:0];
        frame_buffer <= next_buffer;
        next_buffer <= ~next_buffer;
      end
    end
  end

  // frame descriptor
  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_weights <= next_desc[18:3];
      frame_default <= next_desc[19];
      frame_dropped <= next_desc[27:20];
      frame_number <= next_desc[43:28];
    end
  end

  // credits and status beat, which waits two cycles so that the corrected-bit count
  // includes the last data beat
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      credits <= 4'(OUT_DEPTH);
      status_wait <= '0;
      status_pending <= 1'b0;
    end else begin
      credits <= credits - 4'(out_fire || status_fire) + 4'(out_credit);
      status_wait <= {status_wait[1], last_out};
      if (status_wait[2]) begin
        status_pending <= 1'b1;
      end else if (status_fire) begin
        status_pending <= 1'b0;
      end
    end
  end

  logic [2:0] converged;

  always_ff @(posedge clk) begin
    if (last_out) begin
      status_word <= {16'd0, frame_number, cols_ok, rows_ok, frame_dropped, converged,
                      frame_iterations, frame_default, 1'b0};
    end
  end

  // The release comes a cycle after the last read is issued, so that a refill never
  // meets that read on the single-port macros.
  logic [1:0] release_stage;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      release_stage <= '0;
      frame_release <= '0;
    end else begin
      release_stage <= last_out ? 2'(1 << frame_buffer) : 2'b00;
      frame_release <= release_stage;
    end
  end

  // read requests, registered at the macro inputs
  logic       issue_row;
  logic       issue_out;
  logic       issue_status;
  logic       issue_half;
  logic [6:0] issue_row_index;
  logic       issue_first;
  logic [5:0] issue_limits;
  logic [5:0] issue_previous_limits;
  logic       issue_buffer;
  logic       issue_copy;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      issue_row <= 1'b0;
      issue_out <= 1'b0;
      issue_status <= 1'b0;
      llr_rd_en <= '0;
      acc_rd_en <= '0;
      llr_rd_addr <= '0;
      acc_rd_addr <= '0;
    end else begin
      issue_row <= row_fire;
      issue_out <= out_fire;
      issue_status <= status_fire;
      llr_rd_en[0] <= (row_fire || out_fire) && !frame_buffer;
      llr_rd_en[1] <= (row_fire || out_fire) && frame_buffer;
      acc_rd_en[0] <= ((row_fire && iteration != 3'd1) || out_fire) && !acc_last;
      acc_rd_en[1] <= ((row_fire && iteration != 3'd1) || out_fire) && acc_last;
      llr_rd_addr <= slot;
      acc_rd_addr <= slot;
    end
  end

  always_ff @(posedge clk) begin
    issue_half <= slot[0];
    issue_row_index <= slot[7:1];
    issue_first <= row_fire && iteration == 3'd1;
    issue_limits <= magnitude_limits(pass_weight(frame_weights, iteration));
    issue_previous_limits <= row_fire ? magnitude_limits(pass_weight(frame_weights, iteration - 3'd1))
                                      : magnitude_limits(pass_weight(frame_weights, frame_iterations));
    issue_buffer <= frame_buffer;
    issue_copy <= acc_last;
  end

  // read tokens by age
  logic [AGE_VOTE:1]   row_token;
  logic [AGE_HEAD:1]   out_token;
  logic [AGE_HEAD:1]   status_token;
  logic [AGE_VOTE-1:1] token_half;
  logic [AGE_VOTE-2:1] token_first_row;
  logic [AGE_VOTE-2:1] token_last_row;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      row_token <= '0;
      out_token <= '0;
      status_token <= '0;
    end else begin
      row_token <= {row_token[AGE_VOTE-1:1], issue_row};
      out_token <= {out_token[AGE_HEAD-1:1], issue_out};
      status_token <= {status_token[AGE_HEAD-1:1], issue_status};
    end
  end

  always_ff @(posedge clk) begin
    token_half <= {token_half[AGE_VOTE-2:1], issue_half};
    token_first_row <= {token_first_row[AGE_VOTE-3:1], issue_row_index == 7'd0};
    token_last_row <= {token_last_row[AGE_VOTE-3:1], issue_row_index == 7'(ROWS - 1)};
  end

  // read registers, one select copy per 16 bits
  logic [SELECTS-1:0] read_buffer;
  logic [SELECTS-1:0] read_copy;
  logic [191:0]       llr_rd_q;
  logic [191:0]       acc_rd_q;

  always_ff @(posedge clk) begin
    read_buffer <= {SELECTS{issue_buffer}};
    read_copy <= {SELECTS{issue_copy}};
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < SELECTS; part++) begin
      llr_rd_q[16*part +: 16] <= read_buffer[part] ? llr_rd_data1[16*part +: 16]
                                                   : llr_rd_data0[16*part +: 16];
      acc_rd_q[16*part +: 16] <= read_copy[part] ? acc_rd_data1[16*part +: 16]
                                                 : acc_rd_data0[16*part +: 16];
    end
  end

  // first lane stage fields
  logic       stage1_half;
  logic [6:0] stage1_row_index;
  logic       stage1_first;
  logic [5:0] stage1_limits;
  logic [5:0] stage1_previous_limits;

  always_ff @(posedge clk) begin
    stage1_half <= issue_half;
    stage1_row_index <= issue_row_index;
    stage1_first <= issue_first;
    stage1_limits <= issue_limits;
    stage1_previous_limits <= issue_previous_limits;
  end

  // column decode schedule
  logic early_shift;
  logic column_shift;
  logic entry_shift;

  assign early_shift = column_running && column_step >= 6'(AGE_VOTE - 1)
                       && column_step < 6'(AGE_VOTE - 1 + 2 * CHAIN_LANES);
  assign column_shift = column_running && column_step >= 6'(AGE_VOTE)
                        && column_step < 6'(AGE_VOTE + 2 * CHAIN_LANES);
  assign entry_shift = column_running && column_step >= 6'(AGE_VOTE + SOLVER_LATENCY)
                       && column_step < 6'(AGE_VOTE + SOLVER_LATENCY + 2 * CHAIN_LANES);

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      column_running <= 1'b0;
      column_step <= '0;
      column_final <= 1'b0;
    end else begin
      if (row_fire && slot == 8'(READS - 1)) begin
        column_running <= 1'b1;
        column_step <= '0;
        column_final <= iteration == frame_iterations;
      end else if (column_running) begin
        column_step <= column_step + 6'd1;
        if (column_step == 6'(AGE_VOTE + SOLVER_LATENCY + 2 * CHAIN_LANES - 1)) begin
          column_running <= 1'b0;
        end
      end
    end
  end

  logic solver_column;
  logic column_result;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      solver_column <= 1'b0;
      column_result <= 1'b0;
    end else begin
      solver_column <= column_shift;
      column_result <= entry_shift && column_final;
    end
  end

  // broadcast registers per lane group
  logic [GROUPS-1:0][5:0]            group_limits;
  logic [GROUPS-1:0][5:0]            group_previous_limits;
  logic [GROUPS-1:0]                 group_first;
  logic [GROUPS-1:0][6:0]            group_row_index;
  logic [GROUPS-1:0]                 group_half;
  logic [GROUPS-1:0]                 group_output_pass;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] group_row_entry;
  logic [GROUPS-1:0]                 group_vote_half;
  logic [GROUPS-1:0]                 group_next_first;
  logic [GROUPS-1:0]                 group_next_last;
  logic [GROUPS-1:0]                 group_next_shift;
  logic [GROUPS-1:0]                 group_delay_enable;
  logic [GROUPS-1:0][1:0]            group_syndrome_enable;
  logic [GROUPS-1:0]                 group_entry_enable;

  logic [SOLVERS-1:0][ENTRY_BITS-1:0] solver_entry;
  logic                                delay_busy;

  assign delay_busy = |row_token[AGE_VOTE-2:2] || out_token[2];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_limits[group] <= stage1_limits;
      group_previous_limits[group] <= stage1_previous_limits;
      group_first[group] <= stage1_first;
      group_row_index[group] <= stage1_row_index;
      group_half[group] <= stage1_half;
      group_row_entry[group] <= solver_entry[0];
      group_vote_half[group] <= token_half[AGE_VOTE-1];
      group_next_first[group] <= token_first_row[AGE_VOTE-2];
      group_next_last[group] <= token_last_row[AGE_VOTE-2];
      group_next_shift[group] <= early_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      group_output_pass <= '0;
      group_delay_enable <= '0;
      group_syndrome_enable <= '0;
      group_entry_enable <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_output_pass[group] <= out_token[2];
        group_delay_enable[group] <= delay_busy;
        group_syndrome_enable[group][0] <= (row_token[AGE_VOTE-1] && !token_half[AGE_VOTE-1])
                                           || column_shift;
        group_syndrome_enable[group][1] <= (row_token[AGE_VOTE-1] && token_half[AGE_VOTE-1])
                                           || column_shift;
        group_entry_enable[group] <= entry_shift;
      end
    end
  end

  // lanes and their chains
  logic [LANES-1:0]                    hard_bits;
  logic [LANES-1:0]                    changed_bits;
  logic [LANES-1:0][SYNDROME_BITS-1:0] chain_syndrome;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][ENTRY_BITS-1:0]    chain_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int GROUP = k / GROUP_LANES;
    localparam int CHAIN = k / CHAIN_LANES;
    localparam bit CHAIN_END = (k % CHAIN_LANES) == CHAIN_LANES - 1;

    logic [SYNDROME_BITS-1:0] syndrome_in;
    logic [ENTRY_BITS-1:0]    entry_in;
    logic [2:0]               accumulator_new;

    if (CHAIN_END) begin : g_far
      assign syndrome_in = '0;
      assign entry_in = solver_entry[CHAIN];
    end else begin : g_link
      assign syndrome_in = chain_syndrome[k+1];
      assign entry_in = chain_entry[k+1];
    end

    cf_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (clk),
      .scan_en         (scan_en),
      .llr_magnitude   (llr_rd_q[2*k +: 2]),
      .llr_sign        (llr_rd_q[128+k]),
      .accumulator     ({acc_rd_q[128+k], acc_rd_q[2*k +: 2]}),
      .weight_limits   (group_limits[GROUP]),
      .previous_limits (group_previous_limits[GROUP]),
      .first_iteration (group_first[GROUP]),
      .read_row        (group_row_index[GROUP]),
      .read_half       (group_half[GROUP]),
      .output_pass     (group_output_pass[GROUP]),
      .delay_enable    (group_delay_enable[GROUP]),
      .row_entry       (group_row_entry[GROUP]),
      .vote_half       (group_vote_half[GROUP]),
      .syndrome_enable (group_syndrome_enable[GROUP]),
      .entry_enable    (group_entry_enable[GROUP]),
      .next_first_row  (group_next_first[GROUP]),
      .next_last_row   (group_next_last[GROUP]),
      .next_shift      (group_next_shift[GROUP]),
      .syndrome_in     (syndrome_in),
      .syndrome_out    (chain_syndrome[k]),
      .entry_in        (entry_in),
      .entry_out       (chain_entry[k]),
      .hard_bit        (hard_bits[k]),
      .changed_bit     (changed_bits[k]),
      .accumulator_new (accumulator_new)
    );

    assign acc_wr_data[2*k +: 2] = accumulator_new[1:0];
    assign acc_wr_data[128+k] = accumulator_new[2];
  end

  // row syndrome
  logic [SYNDROME_BITS-1:0] row_syndrome;

  cf_row_syndrome #(
    .LANES (LANES)
  ) u_row_syndrome (
    .clk       (clk),
    .hard_bits (hard_bits),
    .load      (token_half[AGE_HEAD]),
    .syndrome  (row_syndrome)
  );

  // solvers, solver 0 shared with the rows
  for (genvar s = 0; s < SOLVERS; s++) begin : g_solver
    logic [SYNDROME_BITS-1:0] syndrome;

    if (s == 0) begin : g_shared
      assign syndrome = solver_column ? chain_syndrome[0] : row_syndrome;
    end else begin : g_column
      assign syndrome = chain_syndrome[s * CHAIN_LANES];
    end

    cf_bch_solver u_solver (
      .clk      (clk),
      .syndrome (syndrome),
      .entry    (solver_entry[s])
    );
  end

  // accumulator writes
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      acc_wr_en <= '0;
      acc_wr_addr <= '0;
    end else begin
      acc_wr_en[0] <= row_token[AGE_WRITE-1] && !write_copy;
      acc_wr_en[1] <= row_token[AGE_WRITE-1] && write_copy;
      acc_wr_addr <= |acc_wr_en ? acc_wr_addr + 8'd1 : 8'd0;
    end
  end

  // status counts
  logic [2:0] column_decoded;

  always_comb begin
    column_decoded = '0;
    for (int s = 0; s < SOLVERS; s++) begin
      column_decoded = column_decoded + 3'(solver_entry[s][ENTRY_DECODED]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      rows_ok <= '0;
      cols_ok <= '0;
    end else if (start_frame) begin
      rows_ok <= '0;
      cols_ok <= '0;
    end else begin
      if (row_token[AGE_VOTE-2] && token_half[AGE_VOTE-2] && iteration == frame_iterations) begin
        rows_ok <= rows_ok + 8'(solver_entry[0][ENTRY_DECODED]);
      end
      if (column_result) begin
        cols_ok <= cols_ok + 8'(column_decoded);
      end
    end
  end

  // iteration in which decoding converged: the first whose 128 row solves and 128 column solves all
  // returned decoded with no error position, 0 if none did
  function automatic logic clean_entry(input logic [ENTRY_BITS-1:0] entry);
    return entry[ENTRY_DECODED] && !entry[ENTRY_VALID1] && !entry[ENTRY_VALID0];
  endfunction

  logic       rows_clean;
  logic       cols_clean;
  logic       columns_clean;
  logic       column_entry;
  logic       column_last;
  logic [2:0] column_iteration;

  // group_entry_enable holds entry_shift a cycle later, when the column entries stand at the
  // solvers' outputs; the last one comes a cycle after column_running falls
  assign column_entry = group_entry_enable[0];
  assign column_last = column_entry && !column_running;
  assign columns_clean = cols_clean && clean_entry(solver_entry[0]) && clean_entry(solver_entry[1])
                         && clean_entry(solver_entry[2]) && clean_entry(solver_entry[3]);

  // The last column entry comes 48 cycles after the row pass's last read, two cycles after the
  // next row pass has taken the next iteration number, while the last iteration's number stays
  // through the output pass.
  assign column_iteration = column_final ? iteration : iteration - 3'd1;

  always_ff @(posedge clk) begin
    if (row_token[AGE_VOTE-2] && token_half[AGE_VOTE-2]) begin
      rows_clean <= (rows_clean || token_first_row[AGE_VOTE-2]) && clean_entry(solver_entry[0]);
    end
    cols_clean <= column_entry ? columns_clean : 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      converged <= '0;
    end else if (start_frame) begin
      converged <= '0;
    end else if (column_last && converged == 3'd0 && rows_clean && columns_clean) begin
      converged <= column_iteration;
    end
  end

  // When a column decode ends, the iteration number is one ahead unless the decode was the last, and
  // the next row pass, whose reads run without a break, has not yet returned a row.
  always_ff @(posedge clk) begin
    if (rst_int_n === 1'b1 && column_last === 1'b1) begin
      assert (column_final ? phase == OUTPUT_PASS : phase == ROW_PASS && iteration != 3'd1);
      assert (row_token[AGE_VOTE-2] === 1'b0);
    end
  end

  // corrected-bit count, by lane group and then over the beat
  logic [GROUPS-1:0][3:0] group_count;
  logic [6:0]             groups_total;
  logic [6:0]             beat_count;
  logic [2:1]             count_token;
  logic [14:0]            corrected;

  function automatic logic [3:0] ones(input logic [GROUP_LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      total = total + 4'(bits[lane]);
    end
    return total;
  endfunction

  always_comb begin
    groups_total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      groups_total = groups_total + 7'(group_count[group]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] <= ones(changed_bits[group * GROUP_LANES +: GROUP_LANES]);
    end
    beat_count <= groups_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      count_token <= '0;
      corrected <= '0;
    end else begin
      count_token <= {count_token[1], out_token[AGE_HEAD]};
      corrected <= (status_token[AGE_HEAD] ? 15'd0 : corrected) + (count_token[2] ? 15'(beat_count) : 15'd0);
    end
  end

  // output beats
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      out_valid <= 1'b0;
      out_status <= 1'b0;
    end else begin
      out_valid <= out_token[AGE_HEAD] || status_token[AGE_HEAD];
      out_status <= status_token[AGE_HEAD];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= status_token[AGE_HEAD] ? {1'b0, corrected, status_word[47:0]} : hard_bits;
  end

  // the status beat never meets a data beat or a count at the head, and no read issues while it waits
  always_ff @(posedge clk) begin
    if (rst_int_n === 1'b1) begin
      assert (!(status_token[AGE_HEAD] === 1'b1 && out_token[AGE_HEAD] === 1'b1));
      assert (!(status_token[AGE_HEAD] === 1'b1 && count_token[2] === 1'b1));
      assert (!(out_fire === 1'b1 && status_wait !== 2'b00));
    end
  end

endmodule
