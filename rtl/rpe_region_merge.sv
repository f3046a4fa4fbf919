// Joins the classified tiles of each tile row into regions and sends every finished region.
module rpe_region_merge
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TILE ROWS
  input  logic         merge_valid,
  input  tile_row_t    merge_row,
  // lint_off reason: the tile store maps tile_index into its own half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         merge_half,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         merge_done,
  output logic         tile_read,
  output logic [6:0]   tile_index,
  input  logic         tile_read_ready,
  input  logic         tile_valid,
  input  tile_record_t tile_record,

  // PROPOSALS
  output logic         proposal_valid,
  output proposal_t    proposal,
  output logic         proposal_last,
  input  logic         proposal_ready
);

  // Bank 0 holds the low 30 bits (class and box), bank 1 the score and tile count.
  typedef struct packed {
    logic [7:0]  tiles;
    logic [15:0] score;
    logic [1:0]  class_code;
    logic [6:0]  y1;
    logic [6:0]  x1;
    logic [6:0]  y0;
    logic [6:0]  x0;
  } region_t;

  localparam region_t REGION_EMPTY = '{
    tiles: 8'd0, score: 16'd0, class_code: CLASS_NONE, y1: 7'd0, x1: 7'd0, y0: 7'd127, x0: 7'd127
  };

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PASS,
    STATE_SCAN,
    STATE_SWAP,
    STATE_FINISH,
    STATE_DONE,
    STATE_GUARD
  } state_t;

  state_t state;
  logic   second_scan;

  // TILE ROW SETTINGS
  logic        start;
  logic        config_clk;
  logic        frame_last;
  logic [6:0]  tile_row;
  logic [3:0]  frame;
  logic [6:0]  last_column;
  logic [9:0]  density_threshold;
  logic [7:0]  corner_threshold;
  logic [7:0]  noise_threshold;

  assign start = (state == STATE_IDLE) && merge_valid;

  rpe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last        <= 1'b0;
      tile_row          <= 7'd0;
      frame             <= 4'd0;
      last_column       <= 7'd0;
      density_threshold <= 10'd0;
      corner_threshold  <= 8'd0;
      noise_threshold   <= 8'd0;
    end else begin
      frame_last        <= merge_row.frame_last;
      tile_row          <= merge_row.tile_row;
      frame             <= merge_row.frame;
      last_column       <= merge_row.width_tiles_m1;
      density_threshold <= merge_row.density_threshold;
      corner_threshold  <= merge_row.corner_threshold;
      noise_threshold   <= merge_row.noise_threshold;
    end
  end

  // TILE READS
  logic [6:0] issue_column;
  logic       issue_done;
  logic       issue_fire;

  assign tile_read  = (state == STATE_PASS) && !issue_done;
  assign tile_index = issue_column;
  assign issue_fire = tile_read && tile_read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_column <= 7'd0;
      issue_done   <= 1'b0;
    end else if (start) begin
      issue_column <= 7'd0;
      issue_done   <= 1'b0;
    end else if (issue_fire) begin
      if (issue_column == last_column) begin
        issue_done <= 1'b1;
      end else begin
        issue_column <= issue_column + 7'd1;
      end
    end
  end

  // FORWARD DECLARATIONS
  logic       tile_live;
  logic       join_left;
  logic       join_up;
  logic       merge_union;
  logic       open_new;
  logic [7:0] left_label;
  logic [1:0] left_class;
  logic [7:0] result_label;
  logic [7:0] alloc_label;
  logic       alloc_valid;
  logic       all_free;
  logic [7:0] lookup_label;
  logic [1:0] lookup_class;
  logic       pending_any;
  logic       current_any;
  logic       pick;
  logic       emit;
  logic       emit_stage_valid;
  logic [7:0] emit_stage_label;

  // A union gives every label equal to the absorbed up label the left label.
  // Labels already on their way down the pipeline follow in the same cycle,
  // except the one just looked up, which follows the union of the cycle
  // before one stage later to keep the lookup path short.
  logic [7:0] s4_up_label;
  logic       union_before;
  logic [7:0] union_before_from;
  logic [7:0] union_before_to;

  function automatic logic [7:0] follow(input logic [7:0] label);
    return (merge_union && label == s4_up_label) ? left_label : label;
  endfunction

  function automatic logic [7:0] follow_before(input logic [7:0] label);
    return (union_before && label == union_before_from) ? union_before_to : label;
  endfunction

  // PASS PIPELINE
  // Stage 1 looks up the label above, stage 2 receives the tile and reads the
  // region above from the table, stage 3 classifies, stage 4 joins.
  logic       s1_valid;
  logic [6:0] s1_column;
  logic       s2_valid;
  logic [6:0] s2_column;
  logic [7:0] s2_up_label;
  logic [1:0] s2_up_class;
  logic       s3_valid;
  logic [6:0] s3_column;
  logic [7:0] s3_up_label;
  logic [1:0] s3_up_class;
  logic       s3_read;
  logic [7:0] s3_read_label;
  logic       s4_valid;
  logic [6:0] s4_column;
  logic [1:0] s4_up_class;
  logic       s4_read;
  logic [7:0] s4_read_label;
  logic       table_pass_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      union_before <= 1'b0;
    end else begin
      union_before <= merge_union;
    end
  end

  always_ff @(posedge clk) begin
    union_before_from <= s4_up_label;
    union_before_to   <= left_label;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue_fire;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_column     <= issue_column;
    s2_column     <= s1_column;
    s2_up_label   <= lookup_label;
    s2_up_class   <= lookup_class;
    s3_column     <= s2_column;
    s3_up_label   <= follow(follow_before(s2_up_label));
    s3_up_class   <= s2_up_class;
    s3_read       <= table_pass_read;
    s3_read_label <= s2_up_label;
    s4_column     <= s3_column;
    s4_up_label   <= follow(s3_up_label);
    s4_up_class   <= s3_up_class;
    s4_read       <= s3_read;
    s4_read_label <= s3_read_label;
  end

  // CLASSIFICATION
  logic [1:0] tile_class;
  logic [7:0] tile_score;

  rpe_region_classify u_classify (
    .clk               (clk),
    .tile_record       (tile_record),
    .density_threshold (density_threshold),
    .corner_threshold  (corner_threshold),
    .noise_threshold   (noise_threshold),
    .tile_class        (tile_class),
    .tile_score        (tile_score)
  );

  // REGION TABLE
  logic        write_pending;
  logic [7:0]  written_label;
  region_t     written_record;
  logic        table_read;
  logic [7:0]  table_read_label;
  // lint_off reason: the top bits of banks 0 and 1 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  region_t     table_record;

  // The read of the region above is dropped when the same entry is written in
  // this cycle. The join then takes the record from the older copy.
  assign table_pass_read  = s2_valid && (s2_up_class != CLASS_NONE)
                          && !(write_pending && written_label == s2_up_label);
  assign table_read       = table_pass_read || emit;
  assign table_read_label = emit ? emit_stage_label : s2_up_label;
  assign table_record     = region_t'({bank1_data[23:0], bank0_data[29:0]});

  rpe_sram_tp256x32 u_table_bank0 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_label),
    .rd_data (bank0_data),
    .wr_en   (write_pending),
    .wr_addr (written_label),
    .wr_data ({2'b00, written_record[29:0]})
  );

  rpe_sram_tp256x32 u_table_bank1 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_label),
    .rd_data (bank1_data),
    .wr_en   (write_pending),
    .wr_addr (written_label),
    .wr_data ({8'd0, written_record[53:30]})
  );

  // Banks 2 and 3 keep the angle sums of revision B and are only cleared here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank2_data;
  logic [31:0] bank3_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rpe_sram_tp256x32 u_table_bank2 (
    .clk     (clk),
    .rd_en   (1'b0),
    .rd_addr (8'd0),
    .rd_data (bank2_data),
    .wr_en   (write_pending),
    .wr_addr (written_label),
    .wr_data (32'd0)
  );

  rpe_sram_tp256x32 u_table_bank3 (
    .clk     (clk),
    .rd_en   (1'b0),
    .rd_addr (8'd0),
    .rd_data (bank3_data),
    .wr_en   (write_pending),
    .wr_addr (written_label),
    .wr_data (32'd0)
  );

  // RECENT RECORDS
  // The table read for a join leaves two cycles before it, so the records
  // written in those two cycles and the one about to be written come from
  // flops. The written record is always the newest copy of its label. The two
  // older copies are chosen a cycle ahead, on the label before a union of that
  // cycle, which is safe because a relabelled up label is the written one.
  logic       recent_clk;
  logic       near_valid;
  logic       written_valid;
  logic [7:0] near_label;
  region_t    near_record;
  logic       older_hit;
  region_t    older_record;
  logic       older_from_written;
  logic       older_from_near;

  assign older_from_written = write_pending && (written_label == s3_up_label);
  assign older_from_near    = near_valid && (near_label == s3_up_label);

  rpe_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (state == STATE_PASS),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    near_label   <= written_label;
    near_record  <= written_record;
    older_record <= older_from_written ? written_record : near_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      older_hit  <= 1'b0;
    end else begin
      near_valid <= write_pending;
      older_hit  <= older_from_written || older_from_near;
    end
  end

  // JOIN
  logic    up_from_written;
  logic    up_is_left;
  region_t up_record;
  // lint_off reason: only the box of the operands is used, the sums come from the flops
  /* verilator lint_off UNUSEDSIGNAL */
  region_t first_record;
  region_t second_record;
  /* verilator lint_on UNUSEDSIGNAL */
  region_t result_record;
  logic [6:0] x1_pair;

  assign tile_live   = s4_valid && (tile_class != CLASS_NONE);
  assign join_left   = tile_live && (left_class == tile_class);
  assign join_up     = tile_live && (s4_up_class == tile_class);
  assign merge_union = join_left && join_up && !up_is_left;
  assign open_new    = tile_live && !join_left && !join_up;

  assign up_from_written = written_valid && (written_label == s4_up_label);

  always_comb begin
    if (up_from_written) begin
      up_record = written_record;
    end else if (older_hit) begin
      up_record = older_record;
    end else begin
      up_record = table_record;
    end
  end

  // BOX
  always_comb begin
    if (join_left) begin
      first_record = written_record;
    end else if (join_up) begin
      first_record = up_record;
    end else begin
      first_record    = REGION_EMPTY;
      first_record.x0 = s4_column;
      first_record.x1 = s4_column;
      first_record.y0 = tile_row;
    end
    second_record = merge_union ? up_record : REGION_EMPTY;
  end

  assign x1_pair = (first_record.x1 > second_record.x1) ? first_record.x1 : second_record.x1;

  // SUMS
  // Every score and tile sum that a join can need is formed from the flops in
  // parallel and the join only selects one, to keep the label compares off
  // the adders. A union never takes the written record as its up record,
  // because the written record is the left region.
  function automatic logic [15:0] score_add(input logic [15:0] first, input logic [15:0] second,
                                            input logic [7:0] tile);
    logic [17:0] sum;
    sum = 18'(first) + 18'(second) + 18'(tile);
    return (sum > 18'd65535) ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [7:0] tiles_add(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] sum;
    sum = 9'(first) + 9'(second) + 9'd1;
    return (sum > 9'd255) ? 8'hff : sum[7:0];
  endfunction

  logic [15:0] score_written;
  logic [15:0] score_older;
  logic [15:0] score_table;
  logic [15:0] score_older_union;
  logic [15:0] score_table_union;
  logic [7:0]  tiles_written;
  logic [7:0]  tiles_older;
  logic [7:0]  tiles_table;
  logic [7:0]  tiles_older_union;
  logic [7:0]  tiles_table_union;
  logic [15:0] score_result;
  logic [7:0]  tiles_result;

  assign score_written     = score_add(written_record.score, 16'd0, tile_score);
  assign score_older       = score_add(older_record.score, 16'd0, tile_score);
  assign score_table       = score_add(table_record.score, 16'd0, tile_score);
  assign score_older_union = score_add(written_record.score, older_record.score, tile_score);
  assign score_table_union = score_add(written_record.score, table_record.score, tile_score);
  assign tiles_written     = tiles_add(written_record.tiles, 8'd0);
  assign tiles_older       = tiles_add(older_record.tiles, 8'd0);
  assign tiles_table       = tiles_add(table_record.tiles, 8'd0);
  assign tiles_older_union = tiles_add(written_record.tiles, older_record.tiles);
  assign tiles_table_union = tiles_add(written_record.tiles, table_record.tiles);

  always_comb begin
    if (open_new) begin
      score_result = 16'(tile_score);
      tiles_result = 8'd1;
    end else if (merge_union) begin
      score_result = older_hit ? score_older_union : score_table_union;
      tiles_result = older_hit ? tiles_older_union : tiles_table_union;
    end else if (join_left || up_from_written) begin
      score_result = score_written;
      tiles_result = tiles_written;
    end else if (older_hit) begin
      score_result = score_older;
      tiles_result = tiles_older;
    end else begin
      score_result = score_table;
      tiles_result = tiles_table;
    end
  end

  always_comb begin
    result_record.x0         = (first_record.x0 < second_record.x0) ? first_record.x0 : second_record.x0;
    result_record.y0         = (first_record.y0 < second_record.y0) ? first_record.y0 : second_record.y0;
    result_record.x1         = (x1_pair > s4_column) ? x1_pair : s4_column;
    result_record.y1         = tile_row;
    result_record.class_code = tile_class;
    result_record.score      = score_result;
    result_record.tiles      = tiles_result;
  end

  always_comb begin
    if (open_new) begin
      result_label = alloc_label;
    end else if (join_left) begin
      result_label = left_label;
    end else begin
      result_label = s4_up_label;
    end
  end

  // WRITTEN RECORD
  logic written_clk;

  rpe_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (tile_live),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_label  <= result_label;
    written_record <= result_record;
  end

  // The up label of the next join is compared with the left label a cycle
  // ahead, to keep the compare off the path into the record sums.
  logic [7:0] left_label_next;

  assign left_label_next = s4_valid ? result_label : left_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      written_valid <= 1'b0;
      left_class    <= CLASS_NONE;
      left_label    <= 8'd0;
      up_is_left    <= 1'b0;
    end else begin
      write_pending <= tile_live;
      if (tile_live) begin
        written_valid <= 1'b1;
      end
      if (start) begin
        left_class <= CLASS_NONE;
      end else if (s4_valid) begin
        left_class <= tile_class;
      end
      left_label <= left_label_next;
      up_is_left <= follow(s3_up_label) == left_label_next;
    end
  end

  // LABEL ROWS AND FREE ENTRIES
  // A joined tile enters the current row a cycle late, from the written
  // label, to keep the fan-out of the label off the join. No union of that
  // cycle can absorb it, because a union absorbs the up label and never the
  // left one.
  logic       row_write;
  logic [6:0] row_write_column;
  logic [1:0] row_write_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= tile_live;
    end
  end

  always_ff @(posedge clk) begin
    row_write_column <= s4_column;
    row_write_class  <= tile_class;
  end

  logic       rows_enable;
  logic       swap;
  logic [7:0] match_label;
  logic       mark;

  assign rows_enable = (state == STATE_PASS) || (state == STATE_SCAN) || (state == STATE_SWAP);
  assign swap        = state == STATE_SWAP;
  assign mark        = join_up || emit;

  // The compare label is a copy of the up label while a tile joins and of the
  // scan label otherwise, so the row compares start from one flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_label <= 8'd0;
    end else if (s3_valid) begin
      match_label <= follow(s3_up_label);
    end else begin
      match_label <= lookup_label;
    end
  end

  rpe_region_labels u_labels (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (rows_enable),
    .read_column  (s1_column),
    .read_label   (lookup_label),
    .read_class   (lookup_class),
    .write_valid  (row_write),
    .write_column (row_write_column),
    .write_label  (written_label),
    .write_class  (row_write_class),
    .match_label  (match_label),
    .mark         (mark),
    .relabel      (merge_union),
    .relabel_to   (left_label),
    .scanning     (state == STATE_SCAN),
    .pick         (pick),
    .pending_any  (pending_any),
    .swap         (swap),
    .current_any  (current_any)
  );

  rpe_region_free u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (open_new),
    .release_valid (merge_union || emit),
    .release_label (emit ? emit_stage_label : s4_up_label),
    .entry_label   (alloc_label),
    .entry_valid   (alloc_valid),
    .all_free      (all_free)
  );

  // SCAN
  // A pick takes the leftmost column still pending and the next cycle sends
  // its label and marks every column of that label. A pick made in the cycle
  // of such a mark can be a column of the same label, and is dropped.
  logic       sent_valid;
  logic [7:0] sent_label;
  logic       read1_valid;
  logic       read2_valid;
  logic       read2_last;
  logic       later_proposal;
  logic [2:0] outstanding;
  logic       pop;

  assign pick = (state == STATE_SCAN) && pending_any && (outstanding < 3'(QUEUE_DEPTH));
  assign emit = emit_stage_valid && !(sent_valid && emit_stage_label == sent_label);

  assign later_proposal = pending_any || emit || (frame_last && !second_scan && current_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_stage_valid <= 1'b0;
      emit_stage_label <= 8'd0;
      sent_valid       <= 1'b0;
      sent_label       <= 8'd0;
      read1_valid      <= 1'b0;
      read2_valid      <= 1'b0;
      read2_last       <= 1'b0;
      outstanding      <= 3'd0;
    end else begin
      emit_stage_valid <= pick;
      emit_stage_label <= lookup_label;
      sent_valid       <= emit;
      sent_label       <= emit_stage_label;
      read1_valid      <= emit;
      read2_valid      <= read1_valid;
      read2_last       <= !later_proposal;
      outstanding      <= outstanding + 3'(pick) - 3'(emit_stage_valid && !emit) - 3'(pop);
    end
  end

  // PROPOSAL QUEUE
  // A record read from the table goes out at once when the queue is empty and
  // waits in the queue otherwise, so four words in flight keep the rate.
  logic       queue_clk;
  logic       queue_shift;
  logic       direct;
  logic       queue_push;
  region_t    queue_record [QUEUE_DEPTH];
  logic       queue_last [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] queue_slot;

  assign pop         = proposal_valid && proposal_ready;
  assign direct      = queue_count == 3'd0;
  assign queue_shift = pop && !direct;
  assign queue_push  = read2_valid && !(direct && pop);
  assign queue_slot  = queue_count - 3'(queue_shift);

  rpe_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_push || queue_shift),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && queue_slot == 3'(i)) begin
        queue_record[i] <= table_record;
        queue_last[i]   <= read2_last;
      end else if (queue_shift && i < QUEUE_DEPTH - 1) begin
        queue_record[i] <= queue_record[i + 1];
        queue_last[i]   <= queue_last[i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_shift);
    end
  end

  // OUTPUT WORD
  region_t head_record;

  assign head_record    = direct ? table_record : queue_record[0];
  assign proposal_valid = !direct || read2_valid;
  assign proposal_last  = direct ? read2_last : queue_last[0];

  always_comb begin
    proposal             = '0;
    proposal.frame       = frame;
    proposal.tiles       = head_record.tiles;
    proposal.score       = head_record.score;
    proposal.orientation = 2'b00;
    proposal.class_code  = head_record.class_code;
    proposal.y1          = head_record.y1;
    proposal.x1          = head_record.x1;
    proposal.y0          = head_record.y0;
    proposal.x0          = head_record.x0;
  end

  // SEQUENCE
  logic pass_drained;

  // The scan may start while the last tile joins, because its first table read
  // comes two cycles later, after that tile's record has been written.
  assign pass_drained = issue_done && !s1_valid && !s2_valid && !s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      second_scan <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (merge_valid) begin
            state <= STATE_PASS;
          end
        end
        STATE_PASS: begin
          if (pass_drained) begin
            state       <= STATE_SCAN;
            second_scan <= 1'b0;
          end
        end
        STATE_SCAN: begin
          if (!pending_any && !emit_stage_valid) begin
            state <= STATE_SWAP;
          end
        end
        STATE_SWAP: begin
          if (frame_last && !second_scan) begin
            state       <= STATE_SCAN;
            second_scan <= 1'b1;
          end else begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (outstanding == 3'd0) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          state <= STATE_GUARD;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign merge_done = state == STATE_DONE;

  // CHECKS
  // lint_off reason: the reset only disables the checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) tile_valid == s2_valid);

  assert property (@(posedge clk) disable iff (!rst_n) !open_new || alloc_valid);

  assert property (@(posedge clk) disable iff (!rst_n) !(merge_union && up_from_written));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(join_up && !(join_left && up_is_left) && !up_from_written && !older_hit)
    || (s4_read && s4_read_label == s4_up_label));

  assert property (@(posedge clk) disable iff (!rst_n) !(start && merge_row.tile_row == 7'd0) || !pending_any);

  assert property (@(posedge clk) disable iff (!rst_n) !(state == STATE_DONE && frame_last) || all_free);

  assert property (@(posedge clk) disable iff (!rst_n) !queue_push || queue_count < 3'(QUEUE_DEPTH) || queue_shift);
  /* verilator lint_on SYNCASYNCNET */

endmodule
