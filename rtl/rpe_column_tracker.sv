// Column run tracking, column events and the column path's width bins.
module rpe_column_tracker
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // final pixel polarities from the run coder
  input  logic         column_in_valid,
  output logic         column_in_ready,
  input  logic [3:0]   column_in_polarity,
  input  logic [9:0]   column_in_index,
  input  logic         column_in_close,
  input  logic         column_in_frame_first,
  input  logic         column_in_row_zero,
  input  logic         column_in_row_last,
  input  logic         column_in_tile_row_last,
  input  logic         column_in_frame_last,
  input  logic [7:0]   column_in_module_init,

  // column beats to the scorer
  output logic         column_valid,
  output column_beat_t column_beat,
  input  logic         column_ready
);

  localparam int OUT_DEPTH = 8;

  typedef struct packed {
    logic       valid;
    logic [3:0] polarity;
    logic [9:0] index;
    logic       close;
    logic       frame_first;
    logic       row_zero;
    logic       row_last;
    logic       tile_row_last;
    logic       frame_last;
    logic [7:0] module_init;
  } column_stage_t;

  // ACCEPT AND READ
  // The pipeline behind the input never stalls, so a beat is taken only
  // while the output FIFO has room for it and every beat in flight.
  column_stage_t stage_read;
  column_stage_t stage_wait;
  /* verilator lint_off UNUSEDSIGNAL */  // polarities and row zero are spent by this stage
  column_stage_t stage_state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]    out_count;
  logic [1:0]    in_flight;
  logic          accept;
  logic          read_state;

  assign in_flight       = 2'(stage_read.valid) + 2'(stage_wait.valid) + 2'(stage_state.valid);
  assign column_in_ready = (5'(out_count) + 5'(in_flight)) < 5'(OUT_DEPTH);
  assign accept          = column_in_valid && column_in_ready;
  assign read_state      = accept && !column_in_close && !column_in_row_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read  <= '0;
      stage_wait  <= '0;
    end else begin
      stage_read <= '{
        valid:         accept,
        polarity:      column_in_polarity,
        index:         column_in_index,
        close:         column_in_close,
        frame_first:   column_in_frame_first,
        row_zero:      column_in_row_zero,
        row_last:      column_in_row_last,
        tile_row_last: column_in_tile_row_last,
        frame_last:    column_in_frame_last,
        module_init:   column_in_module_init
      };
      stage_wait <= stage_read;
    end
  end

  // COLUMN STATE BANKS
  // Four columns a word, the bank chosen by the top bit of the beat index.
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][31:0] bank_data;
  logic [31:0]      write_word;
  logic [9:0]       write_index;
  logic             write_state;

  assign bank_read  = {2{read_state}} & {column_in_index[9], !column_in_index[9]};
  assign bank_write = {2{write_state}} & {write_index[9], !write_index[9]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rpe_sram_tp512x32 u_bank (
      .clk     (clk),
      .rd_en   (bank_read[b]),
      .rd_addr (column_in_index[8:0]),
      .rd_data (bank_data[b]),
      .wr_en   (bank_write[b]),
      .wr_addr (write_index[8:0]),
      .wr_data (write_word)
    );
  end

  // COLUMN EVENTS
  logic [31:0]     old_word;
  logic [31:0]     new_word;
  logic [3:0]      found;
  logic [3:0][6:0] found_length;

  assign old_word = bank_data[stage_wait.index[9]];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       last_polarity;
      logic [6:0] run_length;
      last_polarity   = old_word[8*k+7];
      run_length      = old_word[8*k +: 7];
      found[k]        = 1'b0;
      found_length[k] = run_length;
      if (stage_wait.row_zero) begin
        new_word[8*k +: 8] = {stage_wait.polarity[k], 7'd1};
      end else if (stage_wait.polarity[k] == last_polarity) begin
        new_word[8*k +: 8] = {last_polarity, (run_length == 7'd127) ? 7'd127 : run_length + 7'd1};
      end else begin
        found[k]           = 1'b1;
        new_word[8*k +: 8] = {stage_wait.polarity[k], 7'd1};
      end
    end
  end

  logic [3:0]      event_found;
  logic [3:0][6:0] event_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state <= '0;
      write_state <= 1'b0;
      event_found <= 4'b0000;
    end else begin
      stage_state <= stage_wait;
      write_state <= stage_wait.valid && !stage_wait.close;
      event_found <= (stage_wait.valid && !stage_wait.close) ? found : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    write_word   <= new_word;
    write_index  <= stage_wait.index;
    event_length <= found_length;
  end

  // MODULE ESTIMATE
  // The estimate is kept with its triple, so the step compare against 3E
  // needs no adder. Every possible next value is prepared from the
  // registers beside the compares, and the step sum only selects one, which
  // keeps the adders and the clamp out of the loop.
  logic [11:0]       estimate;
  logic [13:0]       estimate_triple;
  logic [3:0]        step_up;
  logic [3:0]        step_down;
  logic [2:0]        up_count;
  logic [2:0]        down_count;
  logic signed [3:0] step_sum;
  logic [8:0][11:0]  estimate_next;      // for step sums -4 to 4
  logic [8:0][13:0]  triple_next;
  logic [11:0]       estimate_chosen;
  logic [13:0]       triple_chosen;

  // 16 l against E and 32 l against 3E, compared on the bits above the shifts
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] length_8;
      logic [8:0] length_9;
      logic       below_estimate;
      logic       above_estimate;
      logic       below_triple;
      length_8       = {1'b0, event_length[k]};
      length_9       = {2'b00, event_length[k]};
      below_estimate = (length_8 < estimate[11:4]) || ((length_8 == estimate[11:4]) && (estimate[3:0] != 4'd0));
      above_estimate = length_8 > estimate[11:4];
      below_triple   = (length_9 < estimate_triple[13:5]) ||
                       ((length_9 == estimate_triple[13:5]) && (estimate_triple[4:0] != 5'd0));
      step_down[k]   = event_found[k] && below_estimate;
      step_up[k]     = event_found[k] && above_estimate && below_triple;
    end
  end

  // A step up needs 16 l > E with l at most 127, so the estimate only rises
  // below 2,032 and never reaches the upper clamp of 4,095.
  always_comb begin
    for (int k = -4; k <= 4; k++) begin
      if ((k < 0) && (estimate < 12'(64 - 4 * k))) begin
        estimate_next[k+4] = 12'd64;
        triple_next[k+4]   = 14'd192;
      end else begin
        estimate_next[k+4] = {estimate[11:2] + 10'(k), estimate[1:0]};
        triple_next[k+4]   = {estimate_triple[13:2] + 12'(3 * k), estimate_triple[1:0]};
      end
    end
  end

  assign up_count    = 3'(step_up[0]) + 3'(step_up[1]) + 3'(step_up[2]) + 3'(step_up[3]);
  assign down_count  = 3'(step_down[0]) + 3'(step_down[1]) + 3'(step_down[2]) + 3'(step_down[3]);
  assign step_sum    = 4'(up_count) - 4'(down_count);

  // one-hot select, so the choice is a single level of and-or
  always_comb begin
    estimate_chosen = 12'd0;
    triple_chosen   = 14'd0;
    for (int k = -4; k <= 4; k++) begin
      estimate_chosen = estimate_chosen | ({12{step_sum == 4'(k)}} & estimate_next[k+4]);
      triple_chosen   = triple_chosen | ({14{step_sum == 4'(k)}} & triple_next[k+4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate        <= 12'd64;
      estimate_triple <= 14'd192;
    end else if (stage_state.valid) begin
      if (stage_state.frame_first) begin
        estimate        <= {stage_state.module_init, 4'b0000};
        estimate_triple <= 14'({stage_state.module_init, 4'b0000}) * 14'd3;
      end else begin
        estimate        <= estimate_chosen;
        estimate_triple <= triple_chosen;
      end
    end
  end

  // WIDTH BINS
  logic [2:0] count_bin1;
  logic [2:0] count_bin2;
  logic [2:0] count_bin34;
  logic [2:0] count_out;
  logic [15:0] limit_1;
  logic [15:0] limit_3;
  logic [15:0] limit_5;
  logic [15:0] limit_9;

  assign limit_1 = {4'b0000, estimate};
  assign limit_3 = {2'b00, estimate_triple};
  assign limit_5 = {4'b0000, estimate} + {2'b00, estimate, 2'b00};
  assign limit_9 = {4'b0000, estimate} + {1'b0, estimate, 3'b000};

  always_comb begin
    count_bin1  = 3'd0;
    count_bin2  = 3'd0;
    count_bin34 = 3'd0;
    count_out   = 3'd0;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] scaled;
      scaled = {4'b0000, event_length[k], 5'b00000};
      if (event_found[k]) begin
        if ((scaled < limit_1) || (scaled >= limit_9)) begin
          count_out = count_out + 3'd1;
        end else if (scaled < limit_3) begin
          count_bin1 = count_bin1 + 3'd1;
        end else if (scaled < limit_5) begin
          count_bin2 = count_bin2 + 3'd1;
        end else begin
          count_bin34 = count_bin34 + 3'd1;
        end
      end
    end
  end

  // OUTPUT FIFO
  column_beat_t                 token;
  column_beat_t [OUT_DEPTH-1:0] out_fifo;
  logic [2:0]                   out_read;
  logic [2:0]                   out_write;
  logic                         out_push;
  logic                         out_pop;

  assign token = '{
    close:         stage_state.close,
    frame_first:   stage_state.frame_first,
    tile_last:     !stage_state.close && (stage_state.row_last || (stage_state.index[2:0] == 3'd7)),
    row_last:      stage_state.row_last,
    tile_row_last: stage_state.tile_row_last,
    frame_last:    stage_state.frame_last,
    tile:          stage_state.close ? 7'd0 : stage_state.index[9:3],
    bin1:          count_bin1,
    bin2:          count_bin2,
    bin34:         count_bin34,
    out:           count_out
  };

  assign out_push = stage_state.valid;
  assign out_pop  = column_valid && column_ready;

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_fifo[out_write] <= token;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_read  <= 3'd0;
      out_write <= 3'd0;
      out_count <= 4'd0;
    end else begin
      out_write <= out_write + 3'(out_push);
      out_read  <= out_read + 3'(out_pop);
      out_count <= out_count + 4'(out_push) - 4'(out_pop);
    end
  end

  assign column_valid = out_count != 4'd0;
  assign column_beat  = out_fifo[out_read];

endmodule
