// Row-path width bins and the gathering of tile updates for both streams.
module rpe_scorer
  import rpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // finished runs from the association
  input  logic          record_valid,
  output logic          record_ready,
  input  logic          record_empty,
  input  logic          record_frame_first,
  input  logic          record_row_last,
  input  logic          record_frame_last,
  input  logic [6:0]    record_tile,
  input  logic [12:0]   record_width,
  input  logic [7:0]    record_corners,
`ifdef RPE_REV_B
  input  logic          record_pair,
  input  logic [1:0]    record_angle,
`endif
  input  logic [6:0]    record_tile_row,
  input  logic          record_tile_row_last,

  // frame configuration, one entry a frame
  input  logic          frame_config_valid,
  input  frame_config_t frame_config,
  output logic          frame_config_ready,

  // column beats
  input  logic          column_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The column stream takes its frame set from the row stream, so frame_first is not needed.
  input  column_beat_t  column_beat,
  // verilator lint_on UNUSEDSIGNAL
  output logic          column_ready,

  // row-stream updates to the tile store
  output logic          row_update_valid,
  input  logic          row_update_ready,
  output logic          row_update_end,
  output logic          row_update_write,
  output logic [6:0]    row_update_tile,
  output logic [31:0]   row_update_counts,
`ifdef RPE_REV_B
  output logic [15:0]   row_update_angles,     // four 4-bit counts of one tile and row
`endif
  output tile_row_t     row_update_info,

  // column-stream updates to the tile store
  output logic          column_update_valid,
  input  logic          column_update_ready,
  output logic          column_update_end,
  output logic          column_update_write,
  output logic [6:0]    column_update_tile,
  output logic [31:0]   column_update_counts
);

  typedef struct packed {
    logic        finish;
    logic        write;
    logic [6:0]  tile;
    logic [31:0] counts;
  } update_t;

  // FRAME SET
  // The initial estimate of the next frame and its multiples are prepared
  // from the configuration entry as soon as it is there. They are loaded into
  // the estimate registers in the cycle before the frame's first run is binned.
  logic          prepared;
  logic          loaded;
  logic          load;
  logic [11:0]   prepared1;
  logic [15:0]   prepared3;
  logic [15:0]   prepared5;
  logic [15:0]   prepared9;
  logic [3:0]    frame;
  logic [6:0]    width_tiles_m1;
  logic [9:0]    density_threshold;
  logic [7:0]    corner_threshold;
  logic [7:0]    noise_threshold;
  logic          bin_free;
  logic          record_take;

  assign record_ready       = bin_free && (!record_valid || !record_frame_first || loaded);
  assign record_take        = record_valid && record_ready;
  assign frame_config_ready = record_take && record_frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared <= 1'b0;
    end else if (frame_config_ready) begin
      prepared <= 1'b0;
    end else if (frame_config_valid) begin
      prepared <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!prepared) begin
      prepared1 <= {frame_config.module_init, 4'd0};
      prepared3 <= 16'(frame_config.module_init) * 16'd48;
      prepared5 <= 16'(frame_config.module_init) * 16'd80;
      prepared9 <= 16'(frame_config.module_init) * 16'd144;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame             <= '0;
      width_tiles_m1    <= WIDTH_RESET;
      density_threshold <= DENSITY_RESET;
      corner_threshold  <= CORNER_RESET;
      noise_threshold   <= NOISE_RESET;
    end else if (frame_config_ready) begin
      frame             <= frame_config.frame;
      width_tiles_m1    <= frame_config.width_tiles_m1;
      density_threshold <= frame_config.density_threshold;
      corner_threshold  <= frame_config.corner_threshold;
      noise_threshold   <= frame_config.noise_threshold;
    end
  end

  // ROW BINS
  // Er and its multiples 3 Er, 5 Er and 9 Er are held in registers, and the
  // multiples of the three values that Er can take next are formed while the
  // run is binned, so the estimate loop closes through one compare and a select.
  logic [11:0] estimate;
  logic [15:0] estimate3;
  logic [15:0] estimate5;
  logic [15:0] estimate9;
  logic [17:0] scaled;
  logic        bin1;
  logic        bin2;
  logic        bin34;
  logic        step_down;
  logic        step_up;
  logic [11:0] option1 [3];                      // Er less 4, kept, plus 4
  logic [15:0] option3 [3];
  logic [15:0] option5 [3];
  logic [15:0] option9 [3];
  logic [1:0]  option;

  assign scaled    = {record_width, 5'd0};
  assign bin1      = (scaled >= 18'(estimate)) && (scaled < 18'(estimate3));
  assign bin2      = (scaled >= 18'(estimate3)) && (scaled < 18'(estimate5));
  assign bin34     = (scaled >= 18'(estimate5)) && (scaled < 18'(estimate9));
  assign step_down = scaled < {5'd0, estimate, 1'b0};
  assign step_up   = !step_down && (scaled != {5'd0, estimate, 1'b0}) && (scaled < 18'(estimate3));
  assign option    = step_down ? 2'd0 : (step_up ? 2'd2 : 2'd1);

  always_comb begin
    option1[0] = (estimate < 12'd68) ? 12'd64 : estimate - 12'd4;
    option1[1] = estimate;
    option1[2] = (estimate > 12'd4091) ? 12'd4095 : estimate + 12'd4;
    for (int k = 0; k < 3; k++) begin
      option3[k] = 16'(option1[k]) + {3'd0, option1[k], 1'b0};
      option5[k] = 16'(option1[k]) + {2'd0, option1[k], 2'b00};
      option9[k] = 16'(option1[k]) + {1'd0, option1[k], 3'b000};
    end
  end

  assign load = record_valid && record_frame_first && prepared && !loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded    <= 1'b0;
      estimate  <= {MODULE_RESET, 4'd0};
      estimate3 <= 16'(MODULE_RESET) * 16'd48;
      estimate5 <= 16'(MODULE_RESET) * 16'd80;
      estimate9 <= 16'(MODULE_RESET) * 16'd144;
    end else if (load) begin
      loaded    <= 1'b1;
      estimate  <= prepared1;
      estimate3 <= prepared3;
      estimate5 <= prepared5;
      estimate9 <= prepared9;
    end else if (record_take && !record_empty) begin
      loaded    <= 1'b0;
      estimate  <= option1[option];
      estimate3 <= option3[option];
      estimate5 <= option5[option];
      estimate9 <= option9[option];
    end
  end

  // BINNED RUN
  logic        bin_valid;
  logic        bin_empty;
  logic        bin_row_last;
  logic        bin_finish;
  logic        bin_frame_last;
  logic [6:0]  bin_tile_row;
  logic [6:0]  bin_tile;
  logic [2:0]  bin_counts;
  logic [7:0]  bin_corners;
  logic        gather_take;

  assign bin_free = !bin_valid || gather_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (bin_free) begin
      bin_valid <= record_take;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      bin_empty      <= record_empty;
      bin_row_last   <= record_row_last;
      bin_finish     <= record_row_last && record_tile_row_last;
      bin_frame_last <= record_frame_last;
      bin_tile_row   <= record_tile_row;
      bin_tile       <= record_tile;
      bin_counts     <= record_empty ? 3'b000 : {bin34, bin2, bin1};
      bin_corners    <= record_empty ? 8'd0 : record_corners;
    end
  end

`ifdef RPE_REV_B
  // A pair counts only for a run in bins 1 to 4, which is taken from the
  // registered bins to keep the estimate loop unloaded.
  logic [3:0] bin_pair;                          // one-hot angle bin of the run's pair
  logic [3:0] bin_angles;

  always_ff @(posedge clk) begin
    if (record_take) begin
      bin_pair <= record_pair ? (4'd1 << record_angle) : 4'd0;
    end
  end

  assign bin_angles = (bin_counts != '0) ? bin_pair : 4'd0;
`endif

  // ROW GATHER
  // Runs of one tile in one row are summed here, so the tile store sees one
  // update for each tile and row.
  logic        gather_valid;
  logic        gather_complete;
  logic        gather_finish;
  logic [6:0]  gather_tile;
  logic [3:0]  gather_bin1;
  logic [3:0]  gather_bin2;
  logic [3:0]  gather_bin34;
  logic [7:0]  gather_corners;
  tile_row_t   gather_info;
  logic        gather_merge;
  logic        gather_emit;
  logic        gather_needed;
  logic        row_queue_full;
  logic        row_queue_push;
  update_t     row_item;
  logic [8:0]  corner_sum;

  assign gather_merge  = bin_valid && !bin_empty && gather_valid && !gather_complete && (bin_tile == gather_tile);
  assign gather_needed = gather_valid && (gather_complete || (bin_valid && !gather_merge));
  assign gather_emit   = gather_needed && !row_queue_full;
  assign gather_take   = bin_valid && (!gather_needed || gather_emit);
  assign corner_sum    = 9'(gather_corners) + 9'(bin_corners);

  assign row_item.finish = gather_finish;
  assign row_item.write  = (gather_bin1 != '0) || (gather_bin2 != '0) || (gather_bin34 != '0) || (gather_corners != '0);
  assign row_item.tile   = gather_tile;
  assign row_item.counts = {gather_corners, 4'd0, gather_bin34, 4'd0, gather_bin2, 4'd0, gather_bin1};
  assign row_queue_push  = gather_emit && (row_item.write || row_item.finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (gather_take) begin
      gather_valid <= 1'b1;
    end else if (gather_emit) begin
      gather_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_take) begin
      gather_complete <= bin_row_last;
      gather_finish   <= bin_finish;
      gather_tile     <= bin_tile;
      gather_info     <= '{
        frame_last:        bin_frame_last,
        tile_row:          bin_tile_row,
        frame:             frame,
        width_tiles_m1:    width_tiles_m1,
        density_threshold: density_threshold,
        corner_threshold:  corner_threshold,
        noise_threshold:   noise_threshold
      };
      if (gather_merge) begin
        gather_bin1    <= gather_bin1 + 4'(bin_counts[0]);
        gather_bin2    <= gather_bin2 + 4'(bin_counts[1]);
        gather_bin34   <= gather_bin34 + 4'(bin_counts[2]);
        gather_corners <= corner_sum[8] ? 8'hff : corner_sum[7:0];
      end else begin
        gather_bin1    <= 4'(bin_counts[0]);
        gather_bin2    <= 4'(bin_counts[1]);
        gather_bin34   <= 4'(bin_counts[2]);
        gather_corners <= bin_corners;
      end
    end
  end

`ifdef RPE_REV_B
  // A counted pair always comes with a run in bins 1 to 4, so the angle
  // counts never make an update that the bins would not.
  logic [3:0][3:0] gather_angles;

  always_ff @(posedge clk) begin
    if (gather_take) begin
      for (int k = 0; k < 4; k++) begin
        if (gather_merge) begin
          gather_angles[k] <= gather_angles[k] + 4'(bin_angles[k]);
        end else begin
          gather_angles[k] <= 4'(bin_angles[k]);
        end
      end
    end
  end
`endif

  // ROW QUEUE
  update_t   row_queue      [2];
  tile_row_t row_queue_info [2];
  logic      row_queue_head;
  logic [1:0] row_queue_count;
  logic      row_queue_pop;

  assign row_queue_full    = row_queue_count == 2'd2;
  assign row_queue_pop     = row_update_valid && row_update_ready;
  assign row_update_valid  = row_queue_count != '0;
  assign row_update_end    = row_queue[row_queue_head].finish;
  assign row_update_write  = row_queue[row_queue_head].write;
  assign row_update_tile   = row_queue[row_queue_head].tile;
  assign row_update_counts = row_queue[row_queue_head].counts;
  assign row_update_info   = row_queue_info[row_queue_head];
`ifdef RPE_REV_B
  logic [15:0] row_queue_angles [2];

  assign row_update_angles = row_queue_angles[row_queue_head];
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_queue_head  <= 1'b0;
      row_queue_count <= '0;
    end else begin
      row_queue_head  <= row_queue_head ^ row_queue_pop;
      row_queue_count <= row_queue_count + 2'(row_queue_push) - 2'(row_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (row_queue_push) begin
      row_queue[row_queue_head ^ row_queue_count[0]]      <= row_item;
      row_queue_info[row_queue_head ^ row_queue_count[0]] <= gather_info;
    end
  end

`ifdef RPE_REV_B
  always_ff @(posedge clk) begin
    if (row_queue_push) begin
      row_queue_angles[row_queue_head ^ row_queue_count[0]] <= gather_angles;
    end
  end
`endif

  // COLUMN GATHER
  logic [5:0] column_bin1;
  logic [5:0] column_bin2;
  logic [5:0] column_bin34;
  logic [5:0] column_out;
  logic [6:0] column_tile;
  logic [5:0] column_sum1;
  logic [5:0] column_sum2;
  logic [5:0] column_sum34;
  logic [5:0] column_sum_out;
  logic       column_take;
  logic       column_emit;
  logic       column_queue_full;
  update_t    column_item;

  assign column_ready   = !column_queue_full;
  assign column_take    = column_valid && column_ready;
  assign column_sum1    = column_bin1 + 6'(column_beat.bin1);
  assign column_sum2    = column_bin2 + 6'(column_beat.bin2);
  assign column_sum34   = column_bin34 + 6'(column_beat.bin34);
  assign column_sum_out = column_out + 6'(column_beat.out);

  assign column_item.finish = column_beat.close ||
                              (column_beat.row_last && (column_beat.tile_row_last || column_beat.frame_last));
  assign column_item.write  = (column_sum1 != '0) || (column_sum2 != '0) || (column_sum34 != '0) || (column_sum_out != '0);
  assign column_item.tile   = column_beat.close ? column_tile : column_beat.tile;
  assign column_item.counts = {2'd0, column_sum_out, 2'd0, column_sum34, 2'd0, column_sum2, 2'd0, column_sum1};
  assign column_emit        = column_take && (column_beat.tile_last || column_beat.close || column_item.finish) &&
                              (column_item.write || column_item.finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_bin1  <= '0;
      column_bin2  <= '0;
      column_bin34 <= '0;
      column_out   <= '0;
      column_tile  <= '0;
    end else if (column_take) begin
      column_tile <= column_beat.tile;
      if (column_beat.tile_last || column_beat.close || column_item.finish) begin
        column_bin1  <= '0;
        column_bin2  <= '0;
        column_bin34 <= '0;
        column_out   <= '0;
      end else begin
        column_bin1  <= column_sum1;
        column_bin2  <= column_sum2;
        column_bin34 <= column_sum34;
        column_out   <= column_sum_out;
      end
    end
  end

  // COLUMN QUEUE
  update_t    column_queue [2];
  logic       column_queue_head;
  logic [1:0] column_queue_count;
  logic       column_queue_pop;

  assign column_queue_full    = column_queue_count == 2'd2;
  assign column_queue_pop     = column_update_valid && column_update_ready;
  assign column_update_valid  = column_queue_count != '0;
  assign column_update_end    = column_queue[column_queue_head].finish;
  assign column_update_write  = column_queue[column_queue_head].write;
  assign column_update_tile   = column_queue[column_queue_head].tile;
  assign column_update_counts = column_queue[column_queue_head].counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_queue_head  <= 1'b0;
      column_queue_count <= '0;
    end else begin
      column_queue_head  <= column_queue_head ^ column_queue_pop;
      column_queue_count <= column_queue_count + 2'(column_emit) - 2'(column_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (column_emit) begin
      column_queue[column_queue_head ^ column_queue_count[0]] <= column_item;
    end
  end

`ifdef RPE_REV_B
  // CHECKS
  // lint_off reason: the reset only disables the check
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !gather_valid || gather_angles == '0 || row_item.write);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
