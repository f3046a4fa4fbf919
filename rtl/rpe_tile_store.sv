// Tile accumulators for two tile rows, filled by both streams and read by the merge.
module rpe_tile_store
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // row-stream updates
  input  logic         row_update_valid,
  output logic         row_update_ready,
  input  logic         row_update_end,
  input  logic         row_update_write,
  input  logic [6:0]   row_update_tile,
  input  logic [31:0]  row_update_counts,
`ifdef RPE_REV_B
  input  logic [15:0]  row_update_angles,
`endif
  input  tile_row_t    row_update_info,

  // column-stream updates
  input  logic         column_update_valid,
  output logic         column_update_ready,
  input  logic         column_update_end,
  input  logic         column_update_write,
  input  logic [6:0]   column_update_tile,
  input  logic [31:0]  column_update_counts,

  // merge
  output logic         merge_valid,
  output tile_row_t    merge_row,
  output logic         merge_half,
  input  logic         merge_done,
  input  logic         tile_read,
  input  logic [6:0]   tile_index,
  output logic         tile_read_ready,
  output logic         tile_valid,
  output tile_record_t tile_record
);

  localparam logic [1:0] BASE_ZERO     = 2'd0;
  localparam logic [1:0] BASE_READ     = 2'd1;
  localparam logic [1:0] BASE_PREVIOUS = 2'd2;  // written one cycle before
  localparam logic [1:0] BASE_EARLIER  = 2'd3;  // written two cycles before

  // HALVES
  logic [1:0] taken [2];                        // by stream, then half
  logic [1:0] done  [2];
  logic [1:0] holding;
  logic [1:0] half;
  logic [1:0] next_half;
  logic       merge_pointer;
  tile_row_t  half_info [2];

  logic [1:0]  update_valid;
  logic [1:0]  update_end;
  logic [1:0]  update_write;
  logic [6:0]  update_tile   [2];
  logic [31:0] update_counts [2];
  logic [1:0]  update_ready;
  logic [1:0]  update_take;
  logic [1:0]  update_open;                     // takes a half with this update
  logic [1:0]  update_half;
  logic [1:0]  finish_set;
  logic [1:0]  finish_half;

  assign update_valid     = {column_update_valid, row_update_valid};
  assign update_end       = {column_update_end, row_update_end};
  assign update_write     = {column_update_write, row_update_write};
  assign update_tile[0]   = row_update_tile;
  assign update_tile[1]   = column_update_tile;
  assign update_counts[0] = row_update_counts;
  assign update_counts[1] = column_update_counts;

  // A stream that finds the half of its next tile row still taken holds its
  // first update there until the merge of that half is done.
  for (genvar s = 0; s < 2; s++) begin : g_stream_control
    assign update_ready[s] = holding[s] || !taken[s][next_half[s]];
    assign update_take[s]  = update_valid[s] && update_ready[s];
    assign update_open[s]  = update_take[s] && !holding[s];
    assign update_half[s]  = holding[s] ? half[s] : next_half[s];
  end

  assign row_update_ready    = update_ready[0];
  assign column_update_ready = update_ready[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken[0]      <= '0;
      taken[1]      <= '0;
      done[0]       <= '0;
      done[1]       <= '0;
      holding       <= '0;
      half          <= '0;
      next_half     <= '0;
      merge_pointer <= 1'b0;
      merge_valid   <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (update_open[s]) begin
          taken[s][next_half[s]] <= 1'b1;
          half[s]                <= next_half[s];
          next_half[s]           <= !next_half[s];
        end
        if (update_take[s]) begin
          holding[s] <= !update_end[s];
        end
        if (finish_set[s]) begin
          done[s][finish_half[s]] <= 1'b1;
        end
      end
      if (merge_done) begin
        taken[0][merge_pointer] <= 1'b0;
        taken[1][merge_pointer] <= 1'b0;
        done[0][merge_pointer]  <= 1'b0;
        done[1][merge_pointer]  <= 1'b0;
        merge_pointer           <= !merge_pointer;
        merge_valid             <= 1'b0;
      end else begin
        merge_valid <= done[0][merge_pointer] && done[1][merge_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_take[0] && (update_open[0] || update_end[0])) begin
      half_info[update_half[0]] <= row_update_info;
    end
  end

  assign merge_half = merge_pointer;
  assign merge_row  = half_info[merge_pointer];

  // TOUCHED BITS
  logic [127:0] touched [2][2];                 // by stream, then half
  logic         touched_now [2];

  for (genvar s = 0; s < 2; s++) begin : g_touched_stream
    for (genvar h = 0; h < 2; h++) begin : g_touched_half
      logic         group_clock;
      logic         group_clear;
      logic         group_set;
      logic [127:0] bits;

      assign group_clear = update_open[s] && (next_half[s] == 1'(h));
      assign group_set   = update_take[s] && update_write[s] && (update_half[s] == 1'(h));

      rpe_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_clear || group_set),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
          bits <= '0;
        end else begin
          bits <= (group_clear ? 128'd0 : bits) | (group_set ? (128'd1 << update_tile[s]) : 128'd0);
        end
      end

      assign touched[s][h] = bits;
    end

    assign touched_now[s] = !update_open[s] && touched[s][update_half[s]][update_tile[s]];
  end

  // READ-MODIFY-WRITE
  // Each stream adds its update to the stored record two cycles after the
  // read. A record still in flight is taken from the write pipeline, and the
  // bank is not read then, so the ports never meet on one address.
  logic [1:0]  stage0_valid;
  logic [7:0]  stage0_address [2];
  logic [1:0]  stage0_base    [2];
  logic [1:0]  stream_read;
  logic [1:0]  stage1_valid;
  logic [7:0]  stage1_address [2];
  logic [1:0]  stage1_base    [2];
  logic [31:0] stage1_counts  [2];
  logic [1:0]  stage1_finish;
  logic [1:0]  stage1_half;
  logic [1:0]  stage2_valid;
  logic [7:0]  stage2_address [2];
  logic [1:0]  stage2_base    [2];
  logic [31:0] stage2_counts  [2];
  logic [1:0]  stage2_finish;
  logic [1:0]  stage2_half;
  logic [31:0] written_previous [2];
  logic [31:0] written_earlier  [2];
  logic [31:0] bank_read_data   [2];
  logic [31:0] write_data       [2];

  for (genvar s = 0; s < 2; s++) begin : g_modify
    logic [31:0] base;

    assign stage0_valid[s]   = update_take[s] && update_write[s];
    assign stage0_address[s] = {update_half[s], update_tile[s]};

    always_comb begin
      if (!touched_now[s]) begin
        stage0_base[s] = BASE_ZERO;
      end else if (stage1_valid[s] && stage1_address[s] == stage0_address[s]) begin
        stage0_base[s] = BASE_PREVIOUS;
      end else if (stage2_valid[s] && stage2_address[s] == stage0_address[s]) begin
        stage0_base[s] = BASE_EARLIER;
      end else begin
        stage0_base[s] = BASE_READ;
      end
    end

    assign stream_read[s] = stage0_valid[s] && (stage0_base[s] == BASE_READ);

    always_comb begin
      case (stage2_base[s])
        BASE_READ:     base = bank_read_data[s];
        BASE_PREVIOUS: base = written_previous[s];
        BASE_EARLIER:  base = written_earlier[s];
        default:       base = '0;
      endcase
      for (int b = 0; b < 4; b++) begin
        logic [8:0] sum;
        sum = 9'(base[8*b +: 8]) + 9'(stage2_counts[s][8*b +: 8]);
        write_data[s][8*b +: 8] = sum[8] ? 8'hff : sum[7:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid[s]  <= 1'b0;
        stage1_finish[s] <= 1'b0;
        stage2_valid[s]  <= 1'b0;
        stage2_finish[s] <= 1'b0;
      end else begin
        stage1_valid[s]  <= stage0_valid[s];
        stage1_finish[s] <= update_take[s] && update_end[s];
        stage2_valid[s]  <= stage1_valid[s];
        stage2_finish[s] <= stage1_finish[s];
      end
    end

    always_ff @(posedge clk) begin
      stage1_address[s]   <= stage0_address[s];
      stage1_base[s]      <= stage0_base[s];
      stage1_counts[s]    <= update_counts[s];
      stage1_half[s]      <= update_half[s];
      stage2_address[s]   <= stage1_address[s];
      stage2_base[s]      <= stage1_base[s];
      stage2_counts[s]    <= stage1_counts[s];
      stage2_half[s]      <= stage1_half[s];
      written_previous[s] <= write_data[s];
      written_earlier[s]  <= written_previous[s];
    end

    // the tile row is finished once its last write has reached the bank
    assign finish_set[s]  = stage2_finish[s];
    assign finish_half[s] = stage2_half[s];
  end

  // MERGE READS
  logic       merge_read;
  logic [7:0] merge_address;
  logic [1:0] merge_pending;
  logic [1:0] merge_touched [2];

  assign tile_read_ready = !stream_read[0] && !stream_read[1];
  assign merge_read      = tile_read && tile_read_ready;
  assign merge_address   = {merge_pointer, tile_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pending <= '0;
    end else begin
      merge_pending <= {merge_pending[0], merge_read};
    end
  end

  always_ff @(posedge clk) begin
    merge_touched[0] <= {touched[1][merge_pointer][tile_index], touched[0][merge_pointer][tile_index]};
    merge_touched[1] <= merge_touched[0];
  end

  assign tile_valid = merge_pending[1];

  // BANKS
  logic [31:0] reserved_read_data;
`ifdef RPE_REV_B
  logic [31:0] angle_write_data;
`endif

  rpe_sram_tp256x32 u_row_bank (
    .clk     (clk),
    .rd_en   (stream_read[0] || merge_read),
    .rd_addr (stream_read[0] ? stage0_address[0] : merge_address),
    .rd_data (bank_read_data[0]),
    .wr_en   (stage2_valid[0]),
    .wr_addr (stage2_address[0]),
    .wr_data (write_data[0])
  );

  rpe_sram_tp256x32 u_column_bank (
    .clk     (clk),
    .rd_en   (stream_read[1] || merge_read),
    .rd_addr (stream_read[1] ? stage0_address[1] : merge_address),
    .rd_data (bank_read_data[1]),
    .wr_en   (stage2_valid[1]),
    .wr_addr (stage2_address[1]),
    .wr_data (write_data[1])
  );

`ifdef RPE_REV_B
  rpe_sram_tp256x32 u_reserved_bank (
    .clk     (clk),
    .rd_en   (stream_read[0] || merge_read),
    .rd_addr (stream_read[0] ? stage0_address[0] : merge_address),
    .rd_data (reserved_read_data),
    .wr_en   (stage2_valid[0]),
    .wr_addr (stage2_address[0]),
    .wr_data (angle_write_data)
  );
`else
  rpe_sram_tp256x32 u_reserved_bank (
    .clk     (clk),
    .rd_en   (merge_read),
    .rd_addr (merge_address),
    .rd_data (reserved_read_data),
    .wr_en   (stage2_valid[0]),
    .wr_addr (stage2_address[0]),
    .wr_data (32'd0)
  );
`endif

`ifdef RPE_REV_B
  // ANGLE COUNTS
  // The row stream adds its angle counts to the reserved bank beside its
  // own bank, with the same base and the same pipeline.
  logic [15:0] angle_counts1;
  logic [15:0] angle_counts2;
  logic [31:0] angle_previous;
  logic [31:0] angle_earlier;
  logic [31:0] angle_base;

  always_comb begin
    case (stage2_base[0])
      BASE_READ:     angle_base = reserved_read_data;
      BASE_PREVIOUS: angle_base = angle_previous;
      BASE_EARLIER:  angle_base = angle_earlier;
      default:       angle_base = '0;
    endcase
    for (int b = 0; b < 4; b++) begin
      logic [8:0] sum;
      sum = 9'(angle_base[8*b +: 8]) + 9'(angle_counts2[4*b +: 4]);
      angle_write_data[8*b +: 8] = sum[8] ? 8'hff : sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    angle_counts1  <= row_update_angles;
    angle_counts2  <= angle_counts1;
    angle_previous <= angle_write_data;
    angle_earlier  <= angle_previous;
  end
`endif

  // Fields of a stream that did not touch the tile read as zero. The reserved
  // bank is written with the row stream and holds zeros in revision A.
  assign tile_record[31:0]  = merge_touched[1][0] ? bank_read_data[0] : 32'd0;
  assign tile_record[63:32] = merge_touched[1][1] ? bank_read_data[1] : 32'd0;
  assign tile_record[95:64] = merge_touched[1][0] ? reserved_read_data : 32'd0;

endmodule
