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

  // Bank 0 holds the class and box, bank 1 the score and tile count. An absorbed
  // label keeps in bank 1 a flag and the column of the region that took it.
  typedef struct packed {
    logic [7:0]  tiles;
    logic [15:0] score;
    logic [1:0]  class_code;
    logic [6:0]  y1;
    logic [6:0]  x1;
    logic [6:0]  y0;
    logic [6:0]  x0;
  } region_t;

  // A region is named by the leftmost column it holds in the last tile row it
  // reached, and lives in the table half of that row's parity. A region of the
  // previous row that gets a tile in this row moves to the current half.
  typedef struct packed {
    logic       current;               // in the current row's half
    logic [6:0] column;
  } root_t;

  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PASS,
    STATE_ENDED,
    STATE_CURRENT,
    STATE_FINISH,
    STATE_DONE,
    STATE_GUARD
  } state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_ENDED,
    READ_OPEN,
    READ_RESOLVE
  } read_kind_t;

  state_t state;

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
  logic        current_half;
  logic        has_previous;

  assign start        = (state == STATE_IDLE) && merge_valid;
  assign current_half = tile_row[0];
  assign has_previous = tile_row != 7'd0;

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

  // COLUMN ISSUE
  // The pass runs over whole blocks of eight columns so the label row turns
  // once. Columns beyond the row width are sent without a tile read, and a
  // last flush step writes back the region that is still running.
  logic [6:0] end_column;
  logic [7:0] issue_count;
  logic       issue_done;
  logic       issue_real;
  logic       issue_fire;
  logic       issue_flush;

  assign end_column  = {last_column[6:3], 3'b111};
  assign issue_flush = issue_count[7];
  assign issue_real  = !issue_flush && (issue_count[6:0] <= last_column);
  assign tile_read  = (state == STATE_PASS) && !issue_done && issue_real;
  assign tile_index = issue_count[6:0];
  assign issue_fire = (state == STATE_PASS) && !issue_done && (!issue_real || tile_read_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 8'd0;
      issue_done  <= 1'b0;
    end else if (start) begin
      issue_count <= 8'd0;
      issue_done  <= 1'b0;
    end else if (issue_fire) begin
      if (issue_flush) begin
        issue_done <= 1'b1;
      end else if (issue_count[6:0] == end_column) begin
        issue_count <= 8'h80;
      end else begin
        issue_count <= issue_count + 8'd1;
      end
    end
  end

  // PASS PIPELINE
  // Stage 2 receives the tile, takes the label above and reads its region,
  // stage 3 corrects the root for the joins still in flight, stage 4 joins.
  logic       s1_valid;
  logic       s1_flush;
  logic       s1_real;
  logic [6:0] s1_column;
  logic       s2_valid;
  logic       s2_flush;
  logic       s2_real;
  logic [6:0] s2_column;
  logic       s3_valid;
  logic       s3_flush;
  logic       s3_real;
  logic [6:0] s3_column;
  logic       s4_valid;
  logic       s4_flush;
  logic       s4_real;
  logic [6:0] s4_column;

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
    s1_flush  <= issue_flush;
    s1_real   <= issue_real;
    s1_column <= issue_count[6:0];
    s2_flush  <= s1_flush;
    s2_real   <= s1_real;
    s2_column <= s1_column;
    s3_flush  <= s2_flush;
    s3_real   <= s2_real;
    s3_column <= s2_column;
    s4_flush  <= s3_flush;
    s4_real   <= s3_real;
    s4_column <= s3_column;
  end

  // FORWARD DECLARATIONS
  logic [3:0][7:0] cell_tap;
  logic            first_head;
  logic [7:0]      roots_entry;
  logic [6:0]      roots_read_index;
  logic            write_valid;
  logic            write_forward;
  logic [6:0]      write_column;
  region_t         write_record;
  logic            running_valid;
  logic [6:0]      running_column;
  logic [1:0]      left_class;
  region_t         running_record;
  // lint_off reason: the top bits of bank 0 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]     bank0_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]     bank1_data;
  region_t         table_record;
  logic            walk_read;
  logic [7:0]      walk_address;
  read_kind_t      walk_kind;
  logic            open_step;
  logic            ended_over;
`ifdef RPE_REV_B
  logic [3:0][14:0] running_votes;       // V0 to V3, never above 128 x 128
  logic [3:0][14:0] write_votes;
  logic [3:0][14:0] table_votes;
`endif

  assign table_record = region_t'({bank1_data[23:0], bank0_data[29:0]});

  // STAGE 1: LABEL ABOVE
  // The label row shifts when a column joins, so the column in stage 1 sits
  // behind the ones in stages 2 to 4 that have not joined yet. A label seen
  // for the first time is the leftmost column of its region and has not moved
  // yet, and its root pointer is still stale from the last row.
  logic [1:0] tap;
  logic [7:0] s1_cell;
  logic       s1_first;
  root_t      s1_root;
  logic [7:0] s2_cell;
  logic       s2_present;
  logic [6:0] s2_label;
  logic       s2_first;
  root_t      s2_root;
  logic [7:0] s2_address;
  logic       s2_read;

  assign tap      = 2'(s2_valid && !s2_flush) + 2'(s3_valid && !s3_flush) + 2'(s4_valid && !s4_flush);
  assign s1_cell  = cell_tap[tap];
  assign s1_first = s1_cell[6:0] == s1_column;

  always_comb begin
    if (s1_first || !roots_entry[7]) begin
      s1_root = '{current: 1'b0, column: s1_cell[6:0]};
    end else begin
      s1_root = '{current: 1'b1, column: roots_entry[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    s2_cell  <= s1_cell;
    s2_first <= s1_first;
    s2_root  <= s1_root;
  end

  // STAGE 2: TABLE READ
  assign s2_present = s2_valid && !s2_flush && has_previous && s2_cell[7];
  assign s2_label   = s2_cell[6:0];
  assign s2_address = {s2_root.current ? current_half : !current_half, s2_root.column};
  assign s2_read    = s2_present && !(write_valid && s2_root.current && s2_root.column == write_column);

  // STAGE 3: ROOT CORRECTION
  // A move written into the root pointers shows two cycles after its join and
  // the pointers are read in stage 1, so the joins of the last four cycles are
  // matched on the label above instead.
  logic       s3_present;
  logic [6:0] s3_label;
  logic       s3_first;
  root_t      s3_root;
  logic       s3_read;
  root_t      s3_read_root;
  logic       history1_valid;
  logic [6:0] history1_label;
  root_t      history1_root;
  logic       history1_moved;
  logic       history2_valid;
  logic [6:0] history2_label;
  root_t      history2_root;
  logic       history3_valid;
  logic [6:0] history3_label;
  root_t      history3_root;
  root_t      s3_root_fixed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_present <= 1'b0;
    end else begin
      s3_present <= s2_present;
    end
  end

  always_ff @(posedge clk) begin
    s3_label     <= s2_label;
    s3_first     <= s2_first;
    s3_root      <= s2_root;
    s3_read      <= s2_read;
    s3_read_root <= s2_root;
  end

  always_comb begin
    if (history1_valid && history1_label == s3_label) begin
      s3_root_fixed = history1_root;
    end else if (history2_valid && history2_label == s3_label) begin
      s3_root_fixed = history2_root;
    end else if (history3_valid && history3_label == s3_label) begin
      s3_root_fixed = history3_root;
    end else begin
      s3_root_fixed = s3_root;
    end
  end

  // RECENT WRITES
  // The table read for a join leaves two cycles before it, so the records
  // written in those two cycles come from flops. Both are matched a cycle
  // ahead, and only the one that hits is kept.
  logic       near_valid;
  logic       near_forward;
  logic [6:0] near_column;
  region_t    near_record;
  logic       hit_write;
  logic       hit_near;
  logic       recent_clk;

  assign hit_write = write_valid && !write_forward && s3_root_fixed.current && s3_root_fixed.column == write_column;
  assign hit_near  = near_valid && !near_forward && s3_root_fixed.current && s3_root_fixed.column == near_column;

  rpe_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (state == STATE_PASS),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  // STAGE 4 OPERANDS
  logic       s4_present;
  logic [6:0] s4_label;
  logic       s4_first;
  root_t      s4_root;
  logic       s4_read;
  root_t      s4_read_root;
  logic       s4_follows;                // the column before had the same label above
  logic       s4_recent_hit;
  logic       s4_up_running;
  logic       s4_up_written;
  region_t    recent_record;
  logic       next_up_running;
  logic       next_up_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_present    <= 1'b0;
      s4_follows    <= 1'b0;
      s4_recent_hit <= 1'b0;
      s4_up_running <= 1'b0;
      s4_up_written <= 1'b0;
      near_valid    <= 1'b0;
    end else begin
      s4_up_running <= next_up_running;
      s4_up_written <= next_up_written;
      s4_present    <= s3_present;
      s4_follows    <= s3_present && s4_present && (s4_label == s3_label);
      s4_recent_hit <= hit_write || hit_near;
      near_valid    <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_label     <= s3_label;
    s4_first     <= s3_first;
    s4_root      <= s3_root_fixed;
    s4_read      <= s3_read;
    s4_read_root <= s3_read_root;
  end

  always_ff @(posedge recent_clk) begin
    near_forward  <= write_forward;
    near_column   <= write_column;
    near_record   <= write_record;
    recent_record <= hit_write ? write_record : near_record;
  end

`ifdef RPE_REV_B
  // The vote counts take their operand from copies of the source selects, so
  // their wide multiplexer adds no load to the selects of the score adders.
  logic             votes_up_running;
  logic             votes_up_written;
  logic             votes_recent_hit;
  logic [3:0][14:0] near_votes;
  logic [3:0][14:0] recent_votes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      votes_up_running <= 1'b0;
      votes_up_written <= 1'b0;
      votes_recent_hit <= 1'b0;
    end else begin
      votes_up_running <= next_up_running;
      votes_up_written <= next_up_written;
      votes_recent_hit <= hit_write || hit_near;
    end
  end

  always_ff @(posedge recent_clk) begin
    near_votes   <= write_votes;
    recent_votes <= hit_write ? write_votes : near_votes;
  end
`endif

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

`ifdef RPE_REV_B
  // TILE VOTE
  // The vote is found beside the classification and follows it through two
  // stages, one-hot, and all zero for a tile without pairs.
  logic [7:0] low_count;
  logic [7:0] high_count;
  logic       low_second;                // angle1 above angle0
  logic       high_second;               // angle3 above angle2
  logic [3:0] s2_vote;
  logic [3:0] s3_vote;
  logic [3:0] s4_vote;

  assign low_second  = tile_record.reserved[15:8] > tile_record.reserved[7:0];
  assign high_second = tile_record.reserved[31:24] > tile_record.reserved[23:16];
  assign low_count   = low_second ? tile_record.reserved[15:8] : tile_record.reserved[7:0];
  assign high_count  = high_second ? tile_record.reserved[31:24] : tile_record.reserved[23:16];

  always_comb begin
    if (tile_record.reserved == '0) begin
      s2_vote = 4'b0000;
    end else if (high_count > low_count) begin
      s2_vote = high_second ? 4'b1000 : 4'b0100;
    end else begin
      s2_vote = low_second ? 4'b0010 : 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    s3_vote <= s2_vote;
    s4_vote <= s3_vote;
  end
`endif

  // STAGE 4: JOIN
  // The root of a region of the previous row never changes again once it has
  // moved, as long as the region still has a column ahead. A union therefore
  // keeps the running region when the region above is untouched, and keeps the
  // region above otherwise, which then always holds the smaller column.
  logic    column_step;
  root_t   s4_root_final;
  logic    tile_live;
  logic    up_running;
  logic    up_written;
  // lint_off reason: the row of the region above is replaced by the current one
  /* verilator lint_off UNUSEDSIGNAL */
  region_t up_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    join_left;
  logic    join_up;
  logic    untouched;
  logic    merge_union;
  logic    absorb_up;
  logic    absorb_running;
  logic    move;
  logic    continue_up;
  logic    open_new;
  logic    stop;
  logic    moved_now;
  logic [6:0] moved_to;
  logic [6:0] next_column;

  assign column_step = s4_valid && !s4_flush;
  assign tile_live   = column_step && s4_real && (tile_class != CLASS_NONE);

  // A root taken over from the column before is always the running region.
  assign s4_root_final = (s4_follows && history1_moved) ? history1_root : s4_root;

  assign up_running = s4_up_running;
  assign up_written = s4_up_written;

  always_comb begin
    if (up_running) begin
      up_record = running_record;
    end else if (up_written) begin
      up_record = write_record;
    end else if (s4_recent_hit) begin
      up_record = recent_record;
    end else begin
      up_record = table_record;
    end
  end

  assign join_left      = tile_live && running_valid && (left_class == tile_class);
  assign join_up        = tile_live && s4_present && (up_record.class_code == tile_class);
  assign untouched      = !s4_root.current;
  assign merge_union    = join_left && join_up && !up_running;
  assign absorb_up      = merge_union && untouched;
  assign absorb_running = merge_union && !untouched;
  assign move           = join_up && !join_left && untouched;
  assign continue_up    = join_up && !join_left && !untouched;
  assign open_new       = tile_live && !join_left && !join_up;
  assign stop           = running_valid && s4_valid && !join_left;
  assign moved_now      = absorb_up || move;
  assign moved_to       = move ? s4_column : running_column;

  always_comb begin
    if (open_new || move) begin
      next_column = s4_column;
    end else if (continue_up || absorb_running) begin
      next_column = s4_root.column;
    end else begin
      next_column = running_column;
    end
  end

  // NEXT SOURCES
  // The region above of the column in stage 3 is matched now against the
  // running region that this join leaves and against the region it writes
  // back, so the join of that column selects its operand from flops.
  logic eq_column;
  logic eq_root;
  logic eq_running;

  assign eq_column  = s3_root_fixed.current && s3_root_fixed.column == s4_column;
  assign eq_root    = s3_root_fixed.current && s4_root_final.current && s3_root_fixed.column == s4_root_final.column;
  assign eq_running = s3_root_fixed.current && s3_root_fixed.column == running_column;

  always_comb begin
    if (column_step) begin
      if (!tile_live) begin
        next_up_running = 1'b0;
      end else if (s3_present && s4_present && s4_label == s3_label && moved_now) begin
        next_up_running = 1'b1;
      end else if (open_new || move) begin
        next_up_running = eq_column;
      end else if (continue_up || absorb_running) begin
        next_up_running = eq_root;
      end else begin
        next_up_running = eq_running;
      end
    end else if (s4_valid) begin
      next_up_running = 1'b0;
    end else begin
      next_up_running = running_valid && eq_running;
    end
  end

  assign next_up_written = stop && eq_running;

  // RECORD UPDATE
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

  // Every sum a join can need is formed in parallel and the join selects one,
  // so the region compares stay off the adders.
  function automatic logic [15:0] score_saturate(input logic [17:0] sum);
    return (sum > 18'd65535) ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [7:0] tiles_saturate(input logic [9:0] sum);
    return (sum > 10'd255) ? 8'hff : sum[7:0];
  endfunction

  function automatic logic [6:0] smaller(input logic [6:0] first, input logic [6:0] second);
    return (first < second) ? first : second;
  endfunction

  function automatic logic [6:0] larger(input logic [6:0] first, input logic [6:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [17:0] running_score;
  logic [17:0] up_score;
  logic [17:0] union_score;
  logic [9:0]  running_tiles;
  logic [9:0]  up_tiles;
  logic [9:0]  union_tiles;
  logic [6:0]  running_x0;
  logic [6:0]  running_x1;
  region_t     result_record;

  assign running_score = 18'(running_record.score) + 18'(tile_score);
  assign up_score      = 18'(up_record.score) + 18'(tile_score);
  assign union_score   = 18'(up_record.score) + running_score;
  assign running_tiles = 10'(running_record.tiles) + 10'd1;
  assign up_tiles      = 10'(up_record.tiles) + 10'd1;
  assign union_tiles   = 10'(up_record.tiles) + running_tiles;
  assign running_x0    = smaller(running_record.x0, s4_column);
  assign running_x1    = larger(running_record.x1, s4_column);

  always_comb begin
    result_record.y1         = tile_row;
    result_record.class_code = tile_class;
    if (open_new) begin
      result_record.x0    = s4_column;
      result_record.y0    = tile_row;
      result_record.x1    = s4_column;
      result_record.score = 16'(tile_score);
      result_record.tiles = 8'd1;
    end else if (move || continue_up) begin
      result_record.x0    = smaller(up_record.x0, s4_column);
      result_record.y0    = up_record.y0;
      result_record.x1    = larger(up_record.x1, s4_column);
      result_record.score = score_saturate(up_score);
      result_record.tiles = tiles_saturate(up_tiles);
    end else if (merge_union) begin
      result_record.x0    = smaller(up_record.x0, running_x0);
      result_record.y0    = smaller(up_record.y0, running_record.y0);
      result_record.x1    = larger(up_record.x1, running_x1);
      result_record.score = score_saturate(union_score);
      result_record.tiles = tiles_saturate(union_tiles);
    end else begin
      result_record.x0    = running_x0;
      result_record.y0    = running_record.y0;
      result_record.x1    = running_x1;
      result_record.score = score_saturate(running_score);
      result_record.tiles = tiles_saturate(running_tiles);
    end
  end

`ifdef RPE_REV_B
  // VOTE COUNTS
  // The counts feed no decision, so the join selects their operands ahead of
  // one adder for each count, and the tile's vote is its carry.
  logic [3:0][14:0] up_votes;
  logic [3:0][14:0] result_votes;
  logic             add_up;
  logic             add_running;

  always_comb begin
    if (votes_up_running) begin
      up_votes = running_votes;
    end else if (votes_up_written) begin
      up_votes = write_votes;
    end else if (votes_recent_hit) begin
      up_votes = recent_votes;
    end else begin
      up_votes = table_votes;
    end
  end

  assign add_up      = move || continue_up || merge_union;
  assign add_running = !open_new && !move && !continue_up;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [14:0] up_part;
      logic [14:0] running_part;
      up_part         = add_up ? up_votes[k] : 15'd0;
      running_part    = add_running ? running_votes[k] : 15'd0;
      result_votes[k] = up_part + running_part + 15'(s4_vote[k]);
    end
  end
`endif

  // RUNNING REGION
  // The region of the column just joined stays in flops and is written back
  // when the row leaves it, so a union writes only the forward pointer of the
  // region it absorbs.
  logic running_clk;

  rpe_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (tile_live),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_column <= next_column;
    running_record <= result_record;
  end

`ifdef RPE_REV_B
  always_ff @(posedge running_clk) begin
    running_votes <= result_votes;
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      left_class    <= CLASS_NONE;
    end else if (start) begin
      running_valid <= 1'b0;
      left_class    <= CLASS_NONE;
    end else if (s4_valid) begin
      running_valid <= tile_live;
      left_class    <= tile_live ? tile_class : CLASS_NONE;
    end
  end

  // TABLE WRITES
  logic write_clk;
  logic write_load;

  assign write_load = stop || absorb_running;

  rpe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_forward <= absorb_running;
    write_column  <= running_column;
    write_record  <= running_record;
    if (absorb_running) begin
      write_record.x0 <= s4_root.column;
    end
  end

`ifdef RPE_REV_B
  // A forward entry keeps the counts it is given, since it is never read as a region.
  always_ff @(posedge write_clk) begin
    write_votes <= running_votes;
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  // JOIN HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
      history3_valid <= 1'b0;
    end else begin
      history1_valid <= s4_present;
      history2_valid <= history1_valid;
      history3_valid <= history2_valid;
    end
  end

  always_ff @(posedge clk) begin
    history1_label <= s4_label;
    history1_moved <= moved_now;
    history1_root  <= moved_now ? '{current: 1'b1, column: moved_to} : s4_root_final;
    history2_label <= history1_label;
    history2_root  <= history1_root;
    history3_label <= history2_label;
    history3_root  <= history2_root;
  end

  // ROOT POINTER WRITES
  // A move is written a cycle after its join. While the current row is walked
  // the pointers hold the resolved labels and are written at once.
  logic       pointer_write;
  logic [6:0] pointer_index;
  logic [7:0] pointer_entry;
  logic       resolve_write;
  logic [6:0] resolve_index;
  logic [7:0] resolve_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_write <= 1'b0;
    end else begin
      pointer_write <= s4_present && (s4_first || moved_now);
    end
  end

  always_ff @(posedge clk) begin
    pointer_index <= s4_label;
    pointer_entry <= {moved_now, moved_to};
  end

  rpe_region_roots u_roots (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (resolve_write || pointer_write),
    .write_index (resolve_write ? resolve_index : pointer_index),
    .write_entry (resolve_write ? resolve_entry : pointer_entry),
    .read_index  (roots_read_index),
    .read_entry  (roots_entry)
  );

  // REGION COUNTS
  // Every region of the previous row that did not move has ended, and every
  // label opened in this row that was not absorbed is a region of this row.
  logic [7:0] previous_regions;
  logic [7:0] previous_moved;
  logic [7:0] current_opened;
  logic [7:0] current_absorbed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_regions <= 8'd0;
      previous_moved   <= 8'd0;
      current_opened   <= 8'd0;
      current_absorbed <= 8'd0;
    end else if (start) begin
      previous_regions <= 8'd0;
      previous_moved   <= 8'd0;
      current_opened   <= 8'd0;
      current_absorbed <= 8'd0;
    end else begin
      previous_regions <= previous_regions + 8'(s4_present && s4_first);
      previous_moved   <= previous_moved + 8'(moved_now);
      current_opened   <= current_opened + 8'(open_new || move);
      current_absorbed <= current_absorbed + 8'(absorb_running);
    end
  end

  // LABEL ROW
  logic       cell_shift;
  logic [7:0] cell_in;
  logic       first_shift;
  logic       resolve_shift;
  logic [7:0] resolve_cell;
  logic       ended_step;

  assign cell_shift  = column_step || resolve_shift || open_step;
  assign cell_in     = resolve_shift ? resolve_cell : {tile_live, next_column};
  assign first_shift = column_step || ended_step;

  rpe_region_labels u_labels (
    .clk           (clk),
    .scan_en       (scan_en),
    .length_blocks (last_column[6:3]),
    .cell_shift    (cell_shift),
    .cell_in       (cell_in),
    .cell_tap      (cell_tap),
    .first_shift   (first_shift),
    .first_in      (s4_present && s4_first),
    .first_out     (first_head)
  );

  // WALKS
  // After the pass the leftmost columns of the previous row are walked for
  // the regions that ended. Then the current row is walked, either to send
  // its regions at the end of a frame or to replace every label by the
  // leftmost column of its region for the next row.
  logic [7:0] walk_count;
  logic [7:0] ended_left;
  logic [7:0] opened_left;
  logic       ended_candidate;
  logic       open_birth;
  logic       credit;
  logic [2:0] outstanding;
  logic       pop;
  logic       dropped;

  assign credit          = outstanding < 3'(QUEUE_DEPTH);
  assign ended_candidate = first_head && !roots_entry[7];
  assign ended_step      = (state == STATE_ENDED) && (!ended_candidate || credit);
  assign open_birth      = cell_tap[0][7] && (cell_tap[0][6:0] == walk_count[6:0]);
  assign open_step       = (state == STATE_CURRENT) && frame_last && (!open_birth || credit);
  assign resolve_shift   = (state == STATE_CURRENT) && !frame_last;

  always_comb begin
    walk_read    = 1'b0;
    walk_address = {current_half, walk_count[6:0]};
    walk_kind    = READ_NONE;
    if (state == STATE_ENDED) begin
      walk_read    = ended_step && ended_candidate;
      walk_address = {!current_half, walk_count[6:0]};
      walk_kind    = READ_ENDED;
    end else if (state == STATE_CURRENT && frame_last) begin
      walk_read = open_step && open_birth;
      walk_kind = READ_OPEN;
    end else if (state == STATE_CURRENT) begin
      walk_read = (walk_count <= 8'(end_column)) && open_birth;
      walk_kind = READ_RESOLVE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= 8'd0;
    end else if (state == STATE_PASS || (state == STATE_ENDED && ended_over)) begin
      walk_count <= 8'd0;
    end else if (ended_step || open_step || resolve_shift) begin
      walk_count <= walk_count + 8'd1;
    end
  end

  // RESOLUTION
  // The stored label of a column is the column where its label was opened,
  // and a label absorbed later points left to the region that took it, so
  // walking from the left every label resolves from entries already written.
  // The resolved label is written a cycle later and taken from the flops when
  // the next column asks for it at once.
  logic       resolve1_active;
  logic       resolve1_valid;
  logic       resolve1_birth;
  logic [6:0] resolve1_label;
  logic [6:0] resolve1_column;
  logic       resolve2_active;
  logic       resolve2_valid;
  logic       resolve2_birth;
  logic [6:0] resolve2_label;
  logic [6:0] resolve2_column;
  logic       resolve3_active;
  logic       resolve3_valid;
  logic [6:0] resolve3_column;
  logic [6:0] resolve3_label;
  logic       absorbed_flag;
  logic [6:0] lookup_index;
  logic [6:0] resolved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve1_active <= 1'b0;
      resolve2_active <= 1'b0;
      resolve3_active <= 1'b0;
    end else begin
      resolve1_active <= resolve_shift && (walk_count <= 8'(end_column));
      resolve2_active <= resolve1_active;
      resolve3_active <= resolve2_active;
    end
  end

  assign absorbed_flag = bank1_data[31];
  assign lookup_index  = (resolve2_birth && absorbed_flag) ? bank1_data[30:24] : resolve2_label;

  always_comb begin
    if (resolve2_birth && !absorbed_flag) begin
      resolved = resolve2_column;
    end else if (resolve3_active && resolve3_valid && resolve3_column == lookup_index) begin
      resolved = resolve3_label;
    end else begin
      resolved = roots_entry[6:0];
    end
  end

  always_ff @(posedge clk) begin
    resolve1_valid  <= cell_tap[0][7];
    resolve1_birth  <= open_birth;
    resolve1_label  <= cell_tap[0][6:0];
    resolve1_column <= walk_count[6:0];
    resolve2_valid  <= resolve1_valid;
    resolve2_birth  <= resolve1_birth;
    resolve2_label  <= resolve1_label;
    resolve2_column <= resolve1_column;
    resolve3_valid  <= resolve2_valid;
    resolve3_column <= resolve2_column;
    resolve3_label  <= resolved;
  end

  assign resolve_cell  = {resolve3_active && resolve3_valid, resolve3_label};
  assign resolve_write = resolve3_active && resolve3_valid;
  assign resolve_index = resolve3_column;
  assign resolve_entry = {1'b0, resolve3_label};

  always_comb begin
    if (state == STATE_ENDED) begin
      roots_read_index = walk_count[6:0];
    end else if (state == STATE_CURRENT) begin
      roots_read_index = lookup_index;
    end else begin
      roots_read_index = s1_cell[6:0];
    end
  end

  // REGION TABLE
  logic        table_read;
  logic [7:0]  table_read_address;
  logic [31:0] write_bank0;
  logic [31:0] write_bank1;

  assign table_read         = (s2_read && state == STATE_PASS) || walk_read;
  assign table_read_address = (state == STATE_PASS) ? s2_address : walk_address;

  always_comb begin
    if (write_forward) begin
      write_bank0 = 32'd0;
      write_bank1 = {1'b1, write_record.x0, 24'd0};
    end else begin
      write_bank0 = {2'b00, write_record[29:0]};
      write_bank1 = {8'd0, write_record[53:30]};
    end
  end

  rpe_sram_tp256x32 u_table_bank0 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_address),
    .rd_data (bank0_data),
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data (write_bank0)
  );

  rpe_sram_tp256x32 u_table_bank1 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_address),
    .rd_data (bank1_data),
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data (write_bank1)
  );

`ifdef RPE_REV_B
  // lint_off reason: the top bit of each count is written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank2_data;
  logic [31:0] bank3_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rpe_sram_tp256x32 u_table_bank2 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_address),
    .rd_data (bank2_data),
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data ({1'b0, write_votes[1], 1'b0, write_votes[0]})
  );

  rpe_sram_tp256x32 u_table_bank3 (
    .clk     (clk),
    .rd_en   (table_read),
    .rd_addr (table_read_address),
    .rd_data (bank3_data),
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data ({1'b0, write_votes[3], 1'b0, write_votes[2]})
  );

  assign table_votes[0] = bank2_data[14:0];
  assign table_votes[1] = bank2_data[30:16];
  assign table_votes[2] = bank3_data[14:0];
  assign table_votes[3] = bank3_data[30:16];
`else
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
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data (32'd0)
  );

  rpe_sram_tp256x32 u_table_bank3 (
    .clk     (clk),
    .rd_en   (1'b0),
    .rd_addr (8'd0),
    .rd_data (bank3_data),
    .wr_en   (write_valid),
    .wr_addr ({current_half, write_column}),
    .wr_data (32'd0)
  );
`endif

  // READ RETURN
  read_kind_t read1_kind;
  read_kind_t read2_kind;
  logic       word_valid;
  logic       word_last;
  logic [8:0] proposals_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_kind <= READ_NONE;
      read2_kind <= READ_NONE;
    end else begin
      read1_kind <= walk_read ? walk_kind : READ_NONE;
      read2_kind <= read1_kind;
    end
  end

  assign word_valid = (read2_kind == READ_ENDED) || (read2_kind == READ_OPEN && !absorbed_flag);
  assign dropped    = (read2_kind == READ_OPEN) && absorbed_flag;
  assign word_last  = proposals_left == 9'd1;

  // The counts are set when the pass has joined its last column, and every
  // word sent takes one off, so the word that takes the last one is the last.
  // The walk of ended regions counts its words as they return, to keep the
  // root pointer read off the counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proposals_left <= 9'd0;
      ended_left     <= 8'd0;
      opened_left    <= 8'd0;
    end else if (s4_valid && s4_flush) begin
      proposals_left <= 9'(previous_regions - previous_moved)
                      + (frame_last ? 9'(current_opened - current_absorbed) : 9'd0);
      ended_left     <= previous_regions - previous_moved;
      opened_left    <= current_opened - current_absorbed;
    end else begin
      proposals_left <= proposals_left - 9'(word_valid);
      ended_left     <= ended_left - 8'(read2_kind == READ_ENDED);
    end
  end

  // PROPOSAL QUEUE
  // A record read from the table goes out at once when the queue is empty and
  // waits in the queue otherwise. A walk reads only while fewer than three
  // words are on their way, so the queue never overflows.
  logic       queue_clk;
  logic       queue_shift;
  logic       direct;
  logic       queue_push;
  region_t    queue_record [QUEUE_DEPTH];
  logic       queue_last [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_slot;

  assign pop         = proposal_valid && proposal_ready;
  assign direct      = queue_count == 2'd0;
  assign queue_shift = pop && !direct;
  assign queue_push  = word_valid && !(direct && pop);
  assign queue_slot  = queue_count - 2'(queue_shift);

  rpe_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_push || queue_shift),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && queue_slot == 2'(i)) begin
        queue_record[i] <= table_record;
        queue_last[i]   <= word_last;
      end else if (queue_shift && i < QUEUE_DEPTH - 1) begin
        queue_record[i] <= queue_record[i + 1];
        queue_last[i]   <= queue_last[i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_shift);
      outstanding <= outstanding + 3'(walk_read && walk_kind != READ_RESOLVE) - 3'(pop) - 3'(dropped);
    end
  end

`ifdef RPE_REV_B
  // ORIENTATION
  // All six comparisons are made at once, since a tree of them would follow
  // the table read in series. Equal counts go to the smaller bin, and a region
  // without votes is flat.
  logic       above01;                   // V0 at least V1
  logic       above02;
  logic       above03;
  logic       above12;
  logic       above13;
  logic       above23;
  logic [1:0] table_orientation;
  logic [1:0] queue_orientation [QUEUE_DEPTH];

  assign above01 = table_votes[0] >= table_votes[1];
  assign above02 = table_votes[0] >= table_votes[2];
  assign above03 = table_votes[0] >= table_votes[3];
  assign above12 = table_votes[1] >= table_votes[2];
  assign above13 = table_votes[1] >= table_votes[3];
  assign above23 = table_votes[2] >= table_votes[3];

  always_comb begin
    if (table_votes == '0) begin
      table_orientation = 2'd3;
    end else if (above01 && above02 && above03) begin
      table_orientation = 2'd0;
    end else if (above12 && above13) begin
      table_orientation = 2'd1;
    end else if (above23) begin
      table_orientation = 2'd2;
    end else begin
      table_orientation = 2'd3;
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && queue_slot == 2'(i)) begin
        queue_orientation[i] <= table_orientation;
      end else if (queue_shift && i < QUEUE_DEPTH - 1) begin
        queue_orientation[i] <= queue_orientation[i + 1];
      end
    end
  end
`endif

  // OUTPUT WORD
  region_t head_record;

  assign head_record    = direct ? table_record : queue_record[0];
  assign proposal_valid = !direct || word_valid;
  assign proposal_last  = direct ? word_last : queue_last[0];

  always_comb begin
    proposal             = '0;
    proposal.frame       = frame;
    proposal.tiles       = head_record.tiles;
    proposal.score       = head_record.score;
`ifdef RPE_REV_B
    proposal.orientation = direct ? table_orientation : queue_orientation[0];
`else
    proposal.orientation = 2'b00;
`endif
    proposal.class_code  = head_record.class_code;
    proposal.y1          = head_record.y1;
    proposal.x1          = head_record.x1;
    proposal.y0          = head_record.y0;
    proposal.x0          = head_record.x0;
  end

  // SEQUENCE
  logic current_over;

  assign ended_over   = (ended_left == 8'd0) || (ended_step && walk_count[6:0] == end_column);
  assign current_over = frame_last ? ((opened_left == 8'd0) || (open_step && walk_count[6:0] == end_column))
                                   : (walk_count == 8'(end_column) + 8'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (merge_valid) begin
            state <= STATE_PASS;
          end
        end
        STATE_PASS: begin
          if (s4_valid && s4_flush) begin
            state <= STATE_ENDED;
          end
        end
        STATE_ENDED: begin
          if (ended_over) begin
            state <= STATE_CURRENT;
          end
        end
        STATE_CURRENT: begin
          if (current_over) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (outstanding == 3'd0 && read1_kind == READ_NONE && read2_kind == READ_NONE) begin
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
  assert property (@(posedge clk) disable iff (!rst_n) tile_valid == (s2_valid && s2_real && !s2_flush));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(s4_present && !up_running && !up_written && !s4_recent_hit) || (s4_read && s4_read_root == s4_root));

  assert property (@(posedge clk) disable iff (!rst_n) !absorb_running || (s4_root.column < running_column));

  // A root found through the pointers is never a label that was absorbed.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(s4_present && !up_running && !up_written && !s4_recent_hit) || !bank1_data[31]);

  assert property (@(posedge clk) disable iff (!rst_n) !queue_push || queue_count < 2'(QUEUE_DEPTH) || queue_shift);

  assert property (@(posedge clk) disable iff (!rst_n) !(state == STATE_DONE) || proposals_left == 9'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
