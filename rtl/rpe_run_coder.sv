// Hysteresis polarity and run coding of four lanes a beat.
module rpe_run_coder
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // beat from the pixel input, taken with advance
  output logic        advance,
  input  logic        beat_valid,
  input  logic        beat_close,
  input  logic [9:0]  beat_index,
  input  logic        beat_frame_first,
  input  logic        beat_row_zero,
  input  logic        beat_row_last,
  input  logic        beat_tile_row_last,
  input  logic        beat_frame_last,
  input  logic [3:0]  beat_min_run,
  input  logic [7:0]  beat_module_init,

  // edge flags of the same beat, one cycle later from the gradient lanes
  input  logic [3:0]  edge_up,
  input  logic [3:0]  edge_down,

  // run tokens to the association
  output logic        run_valid,
  output run_token_t  run_token,
  input  logic        run_ready,

  // final pixel polarities to the column tracker
  output logic        column_in_valid,
  input  logic        column_in_ready,
  output logic [3:0]  column_in_polarity,
  output logic [9:0]  column_in_index,
  output logic        column_in_close,
  output logic        column_in_frame_first,
  output logic        column_in_row_zero,
  output logic        column_in_row_last,
  output logic        column_in_tile_row_last,
  output logic        column_in_frame_last,
  output logic [7:0]  column_in_module_init
);

  localparam int TOKEN_DEPTH  = 4;
  localparam int COLUMN_DEPTH = 8;
  // a pixel polarity is final once this many later beats of its row are coded
  localparam int LOOKAHEAD    = 4;

  // BEAT STAGE
  logic       stage_valid;
  logic       stage_close;
  logic       stage_row_first;
  logic [9:0] stage_index;
  logic       stage_frame_first;
  logic       stage_row_zero;
  logic       stage_row_last;
  logic       stage_tile_row_last;
  logic       stage_frame_last;
  logic [3:0] stage_min_run;
  logic [7:0] stage_module_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid         <= 1'b0;
      stage_close         <= 1'b0;
      stage_row_first     <= 1'b0;
      stage_index         <= 10'd0;
      stage_frame_first   <= 1'b0;
      stage_row_zero      <= 1'b0;
      stage_row_last      <= 1'b0;
      stage_tile_row_last <= 1'b0;
      stage_frame_last    <= 1'b0;
      stage_min_run       <= 4'd4;
      stage_module_init   <= 8'd0;
    end else if (advance) begin
      stage_valid         <= beat_valid;
      stage_close         <= beat_close;
      stage_row_first     <= !beat_close && (beat_index == 10'd0);
      stage_index         <= beat_index;
      stage_frame_first   <= beat_frame_first;
      stage_row_zero      <= beat_row_zero;
      stage_row_last      <= beat_row_last;
      stage_tile_row_last <= beat_tile_row_last;
      stage_frame_last    <= beat_frame_last;
      stage_min_run       <= beat_min_run;
      stage_module_init   <= beat_module_init;
    end
  end

  // RUN STATE
  logic        run_polarity;
  logic        last_polarity;
  logic [3:0]  streak;             // trailing pixels of the opposite polarity, saturating
  logic [4:0]  run_age;            // pixels in the run so far, saturating

  // LANE POLARITIES
  logic        code_beat;
  logic [3:0]  polarity;
  logic        polarity_in;
  logic [3:0]  streak_in;
  logic [4:0]  age_in;
  logic [3:0]  opposite;
  logic [3:0]  all_opposite;
  logic [3:0]  streak_reach;
  logic [3:0]  age_reach;
  logic [3:0]  fire;

  assign code_beat = stage_valid && !stage_close;

  always_comb begin
    logic held;
    held = last_polarity;
    for (int k = 0; k < 4; k++) begin
      held        = edge_up[k] ? 1'b1 : edge_down[k] ? 1'b0 : held;
      polarity[k] = held;
    end
  end

  assign polarity_in = stage_row_first ? polarity[0] : run_polarity;
  assign streak_in   = stage_row_first ? 4'd0 : streak;
  assign age_in      = stage_row_first ? 5'd0 : run_age;
  assign opposite    = polarity ^ {4{polarity_in}};

  // A start can only fire in a lane whose opposite stretch began in an
  // earlier beat, because M is at least 4. Lane k therefore fires when all
  // lanes up to it oppose the run and both counts, taken from the beat's
  // start, reach their limits there.
  assign all_opposite = {&opposite[3:0], &opposite[2:0], &opposite[1:0], opposite[0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      streak_reach[k] = (5'(streak_in) + 5'(k + 1)) >= 5'(stage_min_run);
      age_reach[k]    = (6'(age_in) + 6'(k + 1)) >= {1'b0, stage_min_run, 1'b0};
      fire[k]         = all_opposite[k] && streak_reach[k] && age_reach[k];
    end
  end

  // RUN START
  // Starts are at least M apart, so a beat holds one at most.
  logic        started;
  logic [1:0]  fire_lane;
  logic        polarity_out;
  logic [2:0]  trailing;
  logic [2:0]  trailing_opposite;
  logic [3:1]  same;
  logic [4:0]  streak_sum;
  logic [5:0]  age_sum;

  always_comb begin
    fire_lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (fire[k]) begin
        fire_lane = 2'(k);
      end
    end
  end

  assign started      = code_beat && (fire != 4'b0000);
  assign polarity_out = started ? !polarity_in : polarity_in;

  // pixels after the start lane that already oppose the new run
  assign same = ~opposite[3:1];

  always_comb begin
    trailing = 3'd0;
    if (same[3] && (fire_lane < 2'd3)) begin
      trailing = 3'd1;
      if (same[2] && (fire_lane < 2'd2)) begin
        trailing = 3'd2;
        if (same[1] && (fire_lane < 2'd1)) begin
          trailing = 3'd3;
        end
      end
    end
  end

  always_comb begin
    trailing_opposite = 3'd0;
    if (opposite[3]) begin
      trailing_opposite = 3'd1;
      if (opposite[2]) begin
        trailing_opposite = 3'd2;
        if (opposite[1]) begin
          trailing_opposite = 3'd3;
        end
      end
    end
  end

  assign streak_sum = 5'(streak_in) + 5'd4;
  assign age_sum    = 6'(age_in) + 6'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_polarity  <= 1'b0;
      last_polarity <= 1'b0;
      streak        <= 4'd0;
      run_age       <= 5'd0;
    end else if (advance && code_beat) begin
      run_polarity  <= polarity_out;
      last_polarity <= polarity[3];
      if (started) begin
        streak  <= {1'b0, trailing};
        run_age <= 5'd3 - 5'(fire_lane) + 5'(stage_min_run);
      end else begin
        if (!all_opposite[3]) begin
          streak <= {1'b0, trailing_opposite};
        end else if (streak_sum > 5'd15) begin
          streak <= 4'd15;
        end else begin
          streak <= streak_sum[3:0];
        end
        run_age <= (age_sum > 6'd31) ? 5'd31 : age_sum[4:0];
      end
    end
  end

  // DECISION STAGE
  logic       decided_valid;
  logic       decided_close;
  logic [9:0] decided_index;
  logic       decided_started;
  logic [1:0] decided_lane;
  logic       decided_polarity_in;
  logic       decided_polarity_out;
  logic       decided_frame_first;
  logic       decided_row_zero;
  logic       decided_row_last;
  logic       decided_tile_row_last;
  logic       decided_frame_last;
  logic [3:0] decided_min_run;
  logic [7:0] decided_module_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid         <= 1'b0;
      decided_close         <= 1'b0;
      decided_index         <= 10'd0;
      decided_started       <= 1'b0;
      decided_lane          <= 2'd0;
      decided_polarity_in   <= 1'b0;
      decided_polarity_out  <= 1'b0;
      decided_frame_first   <= 1'b0;
      decided_row_zero      <= 1'b0;
      decided_row_last      <= 1'b0;
      decided_tile_row_last <= 1'b0;
      decided_frame_last    <= 1'b0;
      decided_min_run       <= 4'd4;
      decided_module_init   <= 8'd0;
    end else if (advance) begin
      decided_valid         <= stage_valid;
      decided_close         <= stage_close;
      decided_index         <= stage_index;
      decided_started       <= started;
      decided_lane          <= fire_lane;
      decided_polarity_in   <= polarity_in;
      decided_polarity_out  <= polarity_out;
      decided_frame_first   <= stage_frame_first;
      decided_row_zero      <= stage_row_zero;
      decided_row_last      <= stage_row_last;
      decided_tile_row_last <= stage_tile_row_last;
      decided_frame_last    <= stage_frame_last;
      decided_min_run       <= stage_min_run;
      decided_module_init   <= stage_module_init;
    end
  end

  // TOKENS OF THIS BEAT
  // A start in the last beat of a row finishes two runs in one beat.
  logic        first_pending;      // next token is the first of its frame
  logic [1:0]  token_push;
  logic        decided_code;
  logic [11:0] new_start;
  logic        row_done;
  logic        close_open_row;
  run_token_t  token_first;
  run_token_t  token_second;
  run_token_t  token_final;
  logic        token_frame_first;

  assign decided_code      = decided_valid && !decided_close;
  assign new_start         = {decided_index, decided_lane} + 12'd1 - 12'(decided_min_run);
  assign row_done          = decided_code && decided_row_last;
  assign close_open_row    = decided_valid && decided_close && (decided_index != 10'd0);
  assign token_frame_first = first_pending || decided_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (advance && decided_valid) begin
      first_pending <= token_frame_first && !token_push[0];
    end
  end

  always_comb begin
    token_final = '0;
    if (decided_close) begin
      token_final.empty      = !close_open_row;
      token_final.frame_last = 1'b1;
      token_final.row_last   = close_open_row;
      token_final.polarity   = close_open_row && decided_polarity_out;
      token_final.next_start = close_open_row ? {1'b0, decided_index, 2'b00} : 13'd0;
    end else begin
      token_final.frame_last = decided_frame_last;
      token_final.row_last   = 1'b1;
      token_final.polarity   = decided_polarity_out;
      token_final.next_start = {1'b0, decided_index, 2'b00} + 13'd4;
    end
  end

  always_comb begin
    token_first  = '0;
    token_second = '0;
    token_push   = 2'b00;
    if (decided_started) begin
      token_first.frame_first = token_frame_first;
      token_first.polarity    = decided_polarity_in;
      token_first.next_start  = {1'b0, new_start};
      token_push[0]           = 1'b1;
      if (row_done) begin
        token_second  = token_final;
        token_push[1] = 1'b1;
      end
    end else if (row_done || (decided_valid && decided_close)) begin
      token_first             = token_final;
      token_first.frame_first = token_frame_first;
      token_push[0]           = 1'b1;
    end
    if (!advance) begin
      token_push = 2'b00;
    end
  end

  // TOKEN FIFO
  run_token_t [TOKEN_DEPTH-1:0] token_fifo;
  logic [1:0] token_read;
  logic [1:0] token_write;
  logic [2:0] token_count;
  logic       token_pop;

  assign token_pop = run_valid && run_ready;

  always_ff @(posedge clk) begin
    if (token_push[0]) begin
      token_fifo[token_write] <= token_first;
    end
    if (token_push[1]) begin
      token_fifo[token_write + 2'd1] <= token_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_read  <= 2'd0;
      token_write <= 2'd0;
      token_count <= 3'd0;
    end else begin
      token_write <= token_write + 2'(token_push[0]) + 2'(token_push[1]);
      token_read  <= token_read + 2'(token_pop);
      token_count <= token_count + 3'(token_push[0]) + 3'(token_push[1]) - 3'(token_pop);
    end
  end

  assign run_valid = token_count != 3'd0;
  assign run_token = token_fifo[token_read];

  // COLUMN QUEUE
  // Polarities are written as the run in progress has them and corrected
  // when a start is found up to M-1 pixels later.
  logic [COLUMN_DEPTH-1:0]       slot_valid;
  logic [COLUMN_DEPTH-1:0]       slot_final;
  logic [COLUMN_DEPTH-1:0][1:0]  slot_age;
  logic [COLUMN_DEPTH-1:0][3:0]  slot_polarity;
  logic [COLUMN_DEPTH-1:0][9:0]  slot_index;
  logic [COLUMN_DEPTH-1:0][5:0]  slot_flags;
  logic [COLUMN_DEPTH-1:0][7:0]  slot_module_init;
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       row_closes;

  assign queue_push = advance && decided_valid;
  assign queue_pop  = column_in_valid && column_in_ready;
  assign row_closes = decided_close || decided_row_last;

  assign advance = (token_count <= 3'(TOKEN_DEPTH - 2)) && (queue_count < 4'(COLUMN_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_final  <= '0;
      slot_age    <= '0;
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        for (int e = 0; e < COLUMN_DEPTH; e++) begin
          if (slot_valid[e] && !slot_final[e]) begin
            slot_age[e] <= slot_age[e] + 2'd1;
            if (row_closes || (slot_age[e] == 2'(LOOKAHEAD - 1))) begin
              slot_final[e] <= 1'b1;
            end
          end
        end
        slot_valid[queue_write] <= 1'b1;
        slot_final[queue_write] <= row_closes;
        slot_age[queue_write]   <= 2'd0;
        queue_write             <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        slot_valid[queue_read] <= 1'b0;
        queue_read             <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      if (decided_started) begin
        for (int e = 0; e < COLUMN_DEPTH; e++) begin
          for (int k = 0; k < 4; k++) begin
            // lane k of a beat d beats back lies at or after the start
            if (slot_valid[e] && !slot_final[e] &&
                (5'({slot_age[e], 2'b00}) + 5'd5 + 5'(decided_lane) <= 5'(decided_min_run) + 5'(k))) begin
              slot_polarity[e][k] <= decided_polarity_out;
            end
          end
        end
      end
      slot_polarity[queue_write]    <= {4{decided_polarity_out}};
      slot_index[queue_write]       <= decided_index;
      slot_flags[queue_write]       <= {decided_close, decided_frame_first, decided_row_zero,
                                        decided_row_last, decided_tile_row_last, decided_frame_last};
      slot_module_init[queue_write] <= decided_module_init;
    end
  end

  assign column_in_valid    = slot_valid[queue_read] && slot_final[queue_read];
  assign column_in_polarity = slot_polarity[queue_read];
  assign column_in_index    = slot_index[queue_read];
  assign {column_in_close, column_in_frame_first, column_in_row_zero,
          column_in_row_last, column_in_tile_row_last, column_in_frame_last} = slot_flags[queue_read];
  assign column_in_module_init = slot_module_init[queue_read];

endmodule
