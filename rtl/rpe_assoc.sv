// Association of each row's runs with the runs of the row above.
module rpe_assoc
  import rpe_pkg::*;
#(
  parameter int ASSOC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // run tokens from the coder
  input  logic        run_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The start of a run is rebuilt from the next start of the run before it.
  input  run_token_t  run_token,
  // verilator lint_on UNUSEDSIGNAL
  output logic        run_ready,

  // run buffer
  output logic        buffer_write,
  output logic        buffer_write_bank,
  output logic [8:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,
  output logic        buffer_read,
  output logic        buffer_read_bank,
  output logic [8:0]  buffer_read_address,
  // verilator lint_off UNUSEDSIGNAL
  // The spare bits of the stored records are written as zero and never read.
  input  logic [63:0] buffer_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // finished runs to the scorer, in finish order
  output logic        record_valid,
  input  logic        record_ready,
  output logic        record_empty,
  output logic        record_frame_first,
  output logic        record_row_last,
  output logic        record_frame_last,
  output logic [6:0]  record_tile,
  output logic [12:0] record_width,
  output logic [7:0]  record_corners,
`ifdef RPE_REV_B
  output logic        record_pair,
  output logic [1:0]  record_angle,
`endif
  output logic [6:0]  record_tile_row,
  output logic        record_tile_row_last
);

  // SIZES
  localparam int LANES    = ASSOC_LANES;
  localparam int CWIN     = (ASSOC_LANES > 1) ? 2 : 1;  // current runs finished a cycle at most
  localparam int CSLOTS   = 2 * CWIN;
  localparam int CBITS    = (CSLOTS > 2) ? 2 : 1;
  localparam int HEAD     = 6;                          // first runs of a row held in flops
  localparam int PSLOTS   = 8;
  localparam int FQ_DEPTH = 4;
  localparam int PBITS    = (ASSOC_LANES > 2) ? 2 : 1;
  localparam int FBITS    = (ASSOC_LANES > 1) ? 2 : 1;
`ifdef RPE_REV_B
  localparam int WBITS    = (ASSOC_LANES > 1) ? 2 : 1;  // index into the window starts
`endif

  typedef struct packed {
    logic        empty;
    logic        frame_first;
    logic        row_last;
    logic        frame_last;
    logic        bank;
    logic [9:0]  index;
    logic [11:0] row;
    logic        corner_carry;      // add the end count carried into the cycle
    logic [7:0]  corner_base;
    logic [2:0]  corner_count;
    logic [12:0] width;
    logic [9:0]  label;
    logic        polarity;
    logic [11:0] start;
`ifdef RPE_REV_B
    logic        paired;            // has a parent and is not a split
    logic [11:0] parent_start;
`endif
  } finished_t;

  // BACKLOG FIFO
  // Runs tile the row, so a token's start is the next start of the token
  // before it (zero after the end of a row). The FIFO keeps only the next
  // start and the flags, and the start is rebuilt as tokens leave it.
  typedef struct packed {
    logic        empty;
    logic        frame_first;
    logic        row_last;
    logic        frame_last;
    logic        polarity;
    logic [12:0] next_start;
  } compact_t;

  logic                 backlog_full;
  logic [6:0]           backlog_count;
  logic [1:0]           backlog_pop;
  compact_t [CWIN-1:0]  backlog_head;
  compact_t             backlog_push;

  assign backlog_push = '{
    empty:       run_token.empty,
    frame_first: run_token.frame_first,
    row_last:    run_token.row_last,
    frame_last:  run_token.frame_last,
    polarity:    run_token.polarity,
    next_start:  run_token.next_start
  };

  rpe_backlog_fifo #(
    .WIDTH (18),
    .READS (CWIN)
  ) u_backlog (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (run_valid && run_ready),
    .push_data (backlog_push),
    .full      (backlog_full),
    .pop       (backlog_pop),
    .count     (backlog_count),
    .head      (backlog_head)
  );

  assign run_ready = !backlog_full;

  // STATE
  logic [CBITS-1:0]  current_head;
  logic [2:0]        current_count;
  logic [11:0]       next_fill_start;
  logic              active;              // queue holding the previous row
  logic [PSLOTS-1:0] previous_valid [2];
  logic [2:0]        previous_slot;       // slot of the oldest previous run
  logic [10:0]       previous_left;       // previous runs not yet passed
  logic [12:0]       previous_length;
  logic [8:0]        read_word;
  logic [10:0]       read_left;           // previous runs not yet fetched
  logic [3:0]        read_gap;            // fetched runs ahead of the oldest one
  logic [1:0]        read_pending;
  logic [1:0]        read_slot [2];
  logic [9:0]        current_index;
  logic              row_open;
  logic              row_zero;
  logic [11:0]       row;
  logic              bank;                // bank written by the current row
  logic [9:0]        label_counter;
  logic [1:0]        label_pending;       // new labels of the last cycle, added a cycle late
  logic              has_parent;
  logic [9:0]        parent;
`ifdef RPE_REV_B
  logic [11:0]       parent_start;
`endif
  logic              split;
  logic              merge;
  logic [7:0]        ends;
  logic              previous_has_child;
  logic [2:0]        queue_write;
  logic [2:0]        queue_score;
  logic [2:0]        queue_buffer;

  // CURRENT RUN QUEUE
  run_token_t       current_entry [CSLOTS];
  run_token_t       filled        [CWIN];
  logic [11:0]      fill_start    [CWIN+1];
  logic [1:0]       fill;
  logic [1:0]       taken;
  logic [2:0]       room;

  always_comb begin
    room = 3'(CSLOTS) - current_count;
    fill = 2'(CWIN);
    if (backlog_count < 7'(fill)) begin
      fill = 2'(backlog_count);
    end
    if (room < 3'(fill)) begin
      fill = 2'(room);
    end
  end

  assign backlog_pop = fill;

  always_comb begin
    fill_start[0] = next_fill_start;
    for (int f = 0; f < CWIN; f++) begin
      fill_start[f+1] = (backlog_head[f].row_last || backlog_head[f].empty) ? 12'd0 : backlog_head[f].next_start[11:0];
      filled[f] = '{
        empty:       backlog_head[f].empty,
        frame_first: backlog_head[f].frame_first,
        row_last:    backlog_head[f].row_last,
        frame_last:  backlog_head[f].frame_last,
        polarity:    backlog_head[f].polarity,
        start:       fill_start[f],
        next_start:  backlog_head[f].next_start
      };
    end
  end

  for (genvar s = 0; s < CSLOTS; s++) begin : g_current
    logic       entry_clock;
    logic       entry_write;
    logic       entry_source;
    run_token_t data;

    always_comb begin
      entry_write  = 1'b0;
      entry_source = 1'b0;
      for (int f = 0; f < CWIN; f++) begin
        if (2'(f) < fill && (current_head + CBITS'(current_count) + CBITS'(f)) == CBITS'(s)) begin
          entry_write  = 1'b1;
          entry_source = 1'(f);
        end
      end
    end

    rpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= filled[entry_source];
    end

    assign current_entry[s] = data;
  end

  // CURRENT WINDOW
  // The comparands of the next cycle are chosen from candidates that are
  // ready early in the cycle, so the sweep only adds a short select at its end.
  run_token_t current_run  [CWIN];
  logic       current_here [CWIN];
  run_token_t current_candidate      [2*CWIN];
  logic       current_candidate_here [2*CWIN];

  for (genvar p = 0; p < 2 * CWIN; p++) begin : g_current_candidate
    logic [2:0] fill_index;

    assign fill_index = 3'(p) - current_count;

    always_comb begin
      if (3'(p) < current_count) begin
        current_candidate[p]      = current_entry[current_head + CBITS'(p)];
        current_candidate_here[p] = 1'b1;
      end else begin
        current_candidate[p]      = filled[fill_index[0] & 1'(CWIN - 1)];
        current_candidate_here[p] = fill_index < 3'(fill);
      end
    end
  end

  // PREVIOUS RUN QUEUES
  logic [11:0] previous_start    [2][PSLOTS];
  logic        previous_polarity [2][PSLOTS];
  logic [9:0]  previous_label    [2][PSLOTS];
  logic        head_write        [PSLOTS];
  logic [22:0] head_data         [PSLOTS];
  logic        fill_arrives;
  logic        fill_write;
  logic        row_end;

  // Read data are written into the slots even at a change of row, when the
  // valid bits are cleared, so the slot enables do not wait for the sweep.
  assign fill_arrives = read_pending[1];
  assign fill_write   = fill_arrives && !row_end;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    for (genvar e = 0; e < PSLOTS; e++) begin : g_slot
      logic        slot_clock;
      logic        slot_head;
      logic        slot_fill;
      logic [22:0] slot_data;

      assign slot_head = head_write[e] && (active != 1'(q));
      assign slot_fill = fill_arrives && (active == 1'(q)) && (read_slot[1] == 2'(e / 2));

      rpe_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_head || slot_fill),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (slot_head) begin
          slot_data <= head_data[e];
        end else begin
          slot_data <= (e % 2 == 1) ? buffer_read_data[54:32] : buffer_read_data[22:0];
        end
      end

      assign previous_label[q][e]    = slot_data[22:13];
      assign previous_polarity[q][e] = slot_data[12];
      assign previous_start[q][e]    = slot_data[11:0];
    end
  end

  // PREVIOUS WINDOW
  logic [11:0] window_start    [LANES+1];
  logic        window_polarity [LANES];
  logic        window_valid    [LANES+1];
  logic [9:0]  window_label    [LANES];
  logic        previous_exists [LANES];
  logic        previous_last   [LANES];
  logic        previous_ready  [LANES];
  logic [12:0] previous_next   [LANES];

  for (genvar v = 0; v < LANES; v++) begin : g_previous_ready
    assign window_label[v]    = previous_label[active][previous_slot + 3'(v)];
    assign previous_ready[v]  = previous_exists[v] && window_valid[v] && (previous_last[v] || window_valid[v+1]);
    assign previous_next[v]   = previous_last[v] ? previous_length : {1'b0, window_start[v+1]};
  end

  // candidates while the row goes on, by the number of previous runs passed
  logic [11:0] previous_candidate_start    [2*LANES+1];
  logic        previous_candidate_polarity [2*LANES+1];
  logic        previous_candidate_valid    [2*LANES+1];

  for (genvar p = 0; p <= 2 * LANES; p++) begin : g_previous_candidate
    logic [2:0] slot;
    logic       arriving;

    assign slot     = previous_slot + 3'(p);
    assign arriving = fill_arrives && (read_slot[1] == slot[2:1]);

    always_comb begin
      if (arriving) begin
        previous_candidate_start[p]    = slot[0] ? buffer_read_data[43:32] : buffer_read_data[11:0];
        previous_candidate_polarity[p] = slot[0] ? buffer_read_data[44] : buffer_read_data[12];
        previous_candidate_valid[p]    = 1'b1;
      end else begin
        previous_candidate_start[p]    = previous_start[active][slot];
        previous_candidate_polarity[p] = previous_polarity[active][slot];
        previous_candidate_valid[p]    = previous_valid[active][slot];
      end
    end
  end

  // candidates at the change of row, from the other queue or the current window
  logic [11:0] change_start    [LANES+1];
  logic        change_polarity [LANES+1];

  for (genvar s = 0; s <= LANES; s++) begin : g_change_candidate
    logic [9:0] offset;
    logic       from_window;

    assign offset      = 10'(s) - current_index;
    assign from_window = (current_index <= 10'(s)) && (offset < 10'(CWIN));

    always_comb begin
      if (from_window) begin
        change_start[s]    = current_run[offset[0] & 1'(CWIN - 1)].start;
        change_polarity[s] = current_run[offset[0] & 1'(CWIN - 1)].polarity;
      end else begin
        change_start[s]    = previous_start[!active][s];
        change_polarity[s] = previous_polarity[!active][s];
      end
    end
  end

  // END COMPARISONS
  // Both runs end one pixel before their next start, so the next starts are
  // compared directly.
  logic previous_first [CWIN][LANES];
  logic current_first  [CWIN][LANES];

  for (genvar u = 0; u < CWIN; u++) begin : g_compare_current
    for (genvar v = 0; v < LANES; v++) begin : g_compare_previous
      assign previous_first[u][v] = previous_next[v] <= current_run[u].next_start;
      assign current_first[u][v]  = current_run[u].next_start <= previous_next[v];
    end
  end

  // PRECOMPUTED COUNTS
  logic [9:0]  label_plus    [4];
  logic [7:0]  ends_plus     [4];
  logic [10:0] index_plus    [4];
  logic        head_slot_ok  [CWIN];
  logic [2:0]  slot_plus     [4];
  logic [10:0] left_minus    [4];
  logic        frame_start;
  logic        row_zero_now;
  logic [11:0] row_now;
  logic [9:0]  label_base;

  assign frame_start  = !row_open && current_run[0].frame_first;
  assign row_zero_now = row_open ? row_zero : current_run[0].frame_first;
  assign row_now      = frame_start ? '0 : row;
  assign label_base   = frame_start ? '0 : label_counter + 10'(label_pending);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      label_plus[k] = label_base + 10'(k);
      index_plus[k] = 11'(current_index) + 11'(k);
      slot_plus[k]  = previous_slot + 3'(k);
      left_minus[k] = previous_left - 11'(k);
      ends_plus[k]  = (9'(ends) + 9'(k) > 9'd255) ? 8'hff : ends + 8'(k);
    end
    for (int u = 0; u < CWIN; u++) begin
      head_slot_ok[u] = index_plus[u] < 11'(HEAD);
    end
  end

  // SWEEP STEPS
  logic [2:0]  queue_used;
  logic        stall;
  logic        empty_take;

  assign queue_used = ((queue_write - queue_score) > (queue_write - queue_buffer)) ?
                      (queue_write - queue_score) : (queue_write - queue_buffer);
  assign stall      = queue_used > 3'(FQ_DEPTH - CWIN);
  assign empty_take = !stall && current_here[0] && current_run[0].empty;

  logic       step_go     [LANES+1];
  logic       step_u      [LANES+1];
  logic [1:0] step_v      [LANES+1];
  logic       step_fresh  [LANES+1];   // the current run was not carried into this cycle
  logic       step_parent [LANES+1];
  logic [9:0] step_label  [LANES+1];
  logic       step_split  [LANES+1];
  logic       step_merge  [LANES+1];
  logic [1:0] step_added  [LANES+1];   // ends found this cycle for the current run
  logic       step_child  [LANES+1];
  logic [1:0] step_new    [LANES+1];
  logic [1:0] step_done   [LANES+1];
  logic       step_end    [LANES+1];
  logic       step_run    [LANES];
  logic       step_pass_c [LANES];
  logic       step_pass_p [LANES];

  logic [9:0] finish_label  [CWIN];
  logic       finish_carry  [CWIN];
  logic [2:0] finish_count  [CWIN];
`ifdef RPE_REV_B
  logic [11:0] step_parent_start   [LANES+1];
  logic        finish_paired       [CWIN];
  logic [11:0] finish_parent_start [CWIN];
`endif

  always_comb begin
    step_go[0]     = !stall && current_here[0] && !current_run[0].empty;
    step_u[0]      = 1'b0;
    step_v[0]      = '0;
    step_fresh[0]  = 1'b0;
    step_parent[0] = has_parent;
    step_label[0]  = parent;
    step_split[0]  = split;
    step_merge[0]  = merge;
    step_added[0]  = '0;
    step_child[0]  = previous_has_child;
    step_new[0]    = '0;
    step_done[0]   = '0;
    step_end[0]    = 1'b0;
`ifdef RPE_REV_B
    step_parent_start[0] = parent_start;
`endif

    for (int u = 0; u < CWIN; u++) begin
      finish_label[u]  = '0;
      finish_carry[u]  = 1'b0;
      finish_count[u]  = '0;
`ifdef RPE_REV_B
      finish_paired[u]       = 1'b0;
      finish_parent_start[u] = '0;
`endif
    end

    for (int k = 0; k < LANES; k++) begin
      logic             cu;
      logic [PBITS-1:0] pv;
      logic             no_previous;
      logic             same;
      logic [2:0]       corner_count;

      cu = step_u[k];
      pv = step_v[k][PBITS-1:0];
      no_previous = row_zero_now || !previous_exists[pv];
      same        = current_run[cu].polarity == window_polarity[pv];

      step_fresh[k+1]  = step_fresh[k];
      step_parent[k+1] = step_parent[k];
      step_label[k+1]  = step_label[k];
      step_split[k+1]  = step_split[k];
      step_merge[k+1]  = step_merge[k];
      step_added[k+1]  = step_added[k];
      step_child[k+1]  = step_child[k];
      step_new[k+1]    = step_new[k];
      step_done[k+1]   = step_done[k];
      step_end[k+1]    = step_end[k];
`ifdef RPE_REV_B
      step_parent_start[k+1] = step_parent_start[k];
`endif
      step_pass_c[k]   = 1'b0;
      step_pass_p[k]   = 1'b0;

      step_run[k] = step_go[k] && current_here[cu] && (no_previous || previous_ready[pv]);

      if (step_run[k]) begin
        if (no_previous) begin
          step_pass_c[k] = 1'b1;
        end else begin
          if (same) begin
            if (!step_parent[k]) begin
              step_parent[k+1] = 1'b1;
              step_label[k+1]  = window_label[pv];
              step_split[k+1]  = step_split[k] || step_child[k];
`ifdef RPE_REV_B
              step_parent_start[k+1] = window_start[WBITS'(pv)];
`endif
            end else if (window_label[pv] != step_label[k]) begin
              step_merge[k+1] = 1'b1;
            end
            step_child[k+1] = 1'b1;
          end
          step_pass_p[k] = previous_first[cu][pv];
          step_pass_c[k] = current_first[cu][pv];
          if (step_pass_p[k]) begin
            if (!step_child[k+1]) begin
              step_added[k+1] = step_added[k] + 2'd1;
            end
            step_child[k+1] = 1'b0;
          end
        end
      end

      // finish the current run
      corner_count = 3'(!row_zero_now && !step_parent[k+1]) + 3'(step_added[k+1]) +
              3'(step_merge[k+1]) + 3'(step_split[k+1]);

      if (step_pass_c[k]) begin
        finish_label[cu]  = step_parent[k+1] ? step_label[k+1] : label_plus[step_new[k]];
        finish_carry[cu]  = !step_fresh[k+1];
        finish_count[cu]  = corner_count;
`ifdef RPE_REV_B
        finish_paired[cu]       = step_parent[k+1] && !step_split[k+1];
        finish_parent_start[cu] = step_parent_start[k+1];
`endif

        step_new[k+1]    = step_new[k] + 2'(!step_parent[k+1]);
        step_done[k+1]   = step_done[k] + 2'd1;
        step_end[k+1]    = current_run[cu].row_last;
        step_fresh[k+1]  = 1'b1;
        step_parent[k+1] = 1'b0;
        step_split[k+1]  = 1'b0;
        step_merge[k+1]  = 1'b0;
        step_added[k+1]  = '0;
      end

      step_go[k+1] = step_run[k] && !(step_pass_c[k] && (current_run[cu].row_last || cu == 1'(CWIN - 1)));
      step_u[k+1]  = cu || (step_pass_c[k] && CWIN > 1);
      step_v[k+1]  = step_v[k] + 2'(step_pass_p[k]);
    end
  end

  logic [1:0] current_pass;
  logic [1:0] previous_pass;

  assign current_pass  = step_done[LANES];
  assign previous_pass = step_v[LANES];
  assign row_end       = step_end[LANES];
  assign taken         = empty_take ? 2'd1 : current_pass;

  // FINISHED RECORDS
  finished_t finished       [CWIN];
  logic      finished_valid [CWIN];

  always_comb begin
    for (int u = 0; u < CWIN; u++) begin
      finished_valid[u]        = 2'(u) < current_pass;
      finished[u].empty        = 1'b0;
      finished[u].frame_first  = current_run[u].frame_first;
      finished[u].row_last     = current_run[u].row_last;
      finished[u].frame_last   = current_run[u].frame_last;
      finished[u].bank         = bank;
      finished[u].index        = index_plus[u][9:0];
      finished[u].row          = row_now;
      finished[u].corner_carry = finish_carry[u];
      finished[u].corner_base  = ends;
      finished[u].corner_count = finish_count[u];
      finished[u].width        = current_run[u].next_start - {1'b0, current_run[u].start};
      finished[u].label        = finish_label[u];
      finished[u].polarity     = current_run[u].polarity;
      finished[u].start        = current_run[u].start;
`ifdef RPE_REV_B
      finished[u].paired       = finish_paired[u];
      finished[u].parent_start = finish_parent_start[u];
`endif
    end
    if (empty_take) begin
      finished_valid[0]      = 1'b1;
      finished[0]            = '0;
      finished[0].empty      = 1'b1;
      finished[0].row_last   = 1'b1;
      finished[0].frame_last = 1'b1;
      finished[0].row        = row;
      finished[0].bank       = bank;
    end
  end

  // HEAD WRITES
  // The first runs of each row go straight into the other queue as they are
  // finished, so the next row starts from flops while its first reads are
  // still on their way.
  always_comb begin
    for (int e = 0; e < PSLOTS; e++) begin
      head_write[e] = 1'b0;
      head_data[e]  = '0;
    end
    for (int u = 0; u < CWIN; u++) begin
      if (2'(u) < current_pass && head_slot_ok[u]) begin
        head_write[index_plus[u][2:0]] = 1'b1;
        head_data[index_plus[u][2:0]]  = {finish_label[u], current_run[u].polarity, current_run[u].start};
      end
    end
  end

  // NEXT WINDOWS
  run_token_t  current_run_next     [CWIN];
  logic        current_here_next    [CWIN];
  logic [11:0] window_start_next    [LANES+1];
  logic        window_polarity_next [LANES];
  logic        window_valid_next    [LANES+1];
  logic        previous_exists_next [LANES];
  logic        previous_last_next   [LANES];

  always_comb begin
    for (int u = 0; u < CWIN; u++) begin
      current_run_next[u]  = current_candidate[u + int'(taken)];
      current_here_next[u] = current_candidate_here[u + int'(taken)];
    end
    for (int s = 0; s <= LANES; s++) begin
      if (row_end) begin
        window_start_next[s] = change_start[s];
        window_valid_next[s] = index_plus[current_pass] > 11'(s);
      end else begin
        window_start_next[s] = previous_candidate_start[s + int'(previous_pass)];
        window_valid_next[s] = previous_candidate_valid[s + int'(previous_pass)];
      end
    end
    for (int v = 0; v < LANES; v++) begin
      if (row_end) begin
        window_polarity_next[v] = change_polarity[v];
        previous_exists_next[v] = index_plus[current_pass] > 11'(v);
        previous_last_next[v]   = index_plus[current_pass] == 11'(v + 1);
      end else begin
        window_polarity_next[v] = previous_candidate_polarity[v + int'(previous_pass)];
        previous_exists_next[v] = left_minus[previous_pass] > 11'(v);
        previous_last_next[v]   = left_minus[previous_pass] == 11'(v + 1);
      end
    end
  end

  // RUN BUFFER READS
  logic       read_issue;
  logic       read_block;
  logic [2:0] queue_buffer_count;
  // verilator lint_off UNUSEDSIGNAL
  // The writer and the scorer port each use a part of the finish record.
  finished_t  buffer_first;
  finished_t  buffer_second;
  finished_t  record;
  // verilator lint_on UNUSEDSIGNAL

  assign read_issue          = (read_left != '0) && (read_gap <= 4'd6) && !read_block;
  assign buffer_read         = read_issue;
  assign buffer_read_bank    = !bank;
  assign buffer_read_address = read_word;

  // FINISH QUEUE
  finished_t  queue_entry [FQ_DEPTH];

  for (genvar e = 0; e < FQ_DEPTH; e++) begin : g_finish
    logic      entry_clock;
    logic      entry_write;
    logic      entry_source;
    finished_t data;

    always_comb begin
      entry_write  = 1'b0;
      entry_source = 1'b0;
      for (int f = 0; f < CWIN; f++) begin
        if (finished_valid[f] && (queue_write[1:0] + 2'(f)) == 2'(e)) begin
          entry_write  = 1'b1;
          entry_source = 1'(f);
        end
      end
    end

    rpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= finished[entry_source];
    end

    assign queue_entry[e] = data;
  end

  // RUN BUFFER WRITES
  logic buffer_skip;
  logic buffer_word;

  assign queue_buffer_count = queue_write - queue_buffer;
  assign buffer_first       = queue_entry[queue_buffer[1:0]];
  assign buffer_second      = queue_entry[queue_buffer[1:0] + 2'd1];
  assign buffer_skip        = (queue_buffer_count != '0) && buffer_first.empty;
  assign buffer_word        = (queue_buffer_count != '0) && !buffer_first.empty &&
                              (buffer_first.row_last || queue_buffer_count > 3'd1);

  // A read of the previous row waits for a write in the same cycle and for a
  // word that the writer still holds.
  assign read_block = buffer_word && (buffer_first.bank != bank) ||
                      (queue_buffer_count != '0) && !buffer_first.empty && (buffer_first.bank != bank) &&
                      (buffer_first.index[9:1] <= read_word);

  assign buffer_write             = buffer_word;
  assign buffer_write_bank        = buffer_first.bank;
  assign buffer_write_address     = buffer_first.index[9:1];
  assign buffer_write_data[31:0]  = {9'd0, buffer_first.label, buffer_first.polarity, buffer_first.start};
  assign buffer_write_data[63:32] = buffer_first.row_last ? 32'd0 :
                                    {9'd0, buffer_second.label, buffer_second.polarity, buffer_second.start};

  // RECORDS TO THE SCORER
  logic [8:0] record_corner_sum;

  assign record               = queue_entry[queue_score[1:0]];
  assign record_valid         = queue_write != queue_score;
  assign record_empty         = record.empty;
  assign record_frame_first   = record.frame_first;
  assign record_row_last      = record.row_last;
  assign record_frame_last    = record.frame_last;
  assign record_tile          = record.start[11:5];
  assign record_width         = record.width;
  assign record_corner_sum    = 9'(record.corner_count) + (record.corner_carry ? 9'(record.corner_base) : 9'd0);
  assign record_corners       = record_corner_sum[8] ? 8'hff : record_corner_sum[7:0];
  assign record_tile_row      = record.row[11:5];
  assign record_tile_row_last = record.frame_last || (record.row[4:0] == 5'd31);

`ifdef RPE_REV_B
  // ANGLE BIN OF THE PAIR
  logic [12:0] displacement;

  assign displacement = {1'b0, record.start} - {1'b0, record.parent_start};
  assign record_pair  = record.paired && (record.start != '0) && (record.parent_start != '0);

  always_comb begin
    if (displacement == '0) begin
      record_angle = 2'd0;
    end else if (displacement == 13'd1 || displacement == 13'd2) begin
      record_angle = 2'd1;
    end else if (displacement == 13'h1fff || displacement == 13'h1ffe) begin
      record_angle = 2'd2;
    end else begin
      record_angle = 2'd3;
    end
  end
`endif

  // REGISTERS
  logic [2:0]  current_count_after [4];
  logic [3:0]  read_gap_after      [4];
  logic [10:0] read_left_change    [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      current_count_after[k] = current_count - 3'(k) + 3'(fill);
      read_left_change[k]    = (index_plus[k] > 11'(HEAD)) ? index_plus[k] - 11'(HEAD) : '0;
      read_gap_after[k]      = read_gap - 4'(k) + (read_issue ? 4'd2 : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_head       <= '0;
      current_count      <= '0;
      next_fill_start    <= '0;
      for (int u = 0; u < CWIN; u++) begin
        current_run[u]  <= '0;
        current_here[u] <= 1'b0;
      end
      for (int s = 0; s <= LANES; s++) begin
        window_start[s] <= '0;
        window_valid[s] <= 1'b0;
      end
      for (int v = 0; v < LANES; v++) begin
        window_polarity[v] <= 1'b0;
        previous_exists[v] <= 1'b0;
        previous_last[v]   <= 1'b0;
      end
      active             <= 1'b0;
      previous_valid[0]  <= '0;
      previous_valid[1]  <= '0;
      previous_slot      <= '0;
      previous_left      <= '0;
      previous_length    <= '0;
      read_word          <= '0;
      read_left          <= '0;
      read_gap           <= '0;
      read_pending       <= '0;
      read_slot[0]       <= '0;
      read_slot[1]       <= '0;
      current_index      <= '0;
      row_open           <= 1'b0;
      row_zero           <= 1'b0;
      row                <= '0;
      bank               <= 1'b0;
      label_counter      <= '0;
      label_pending      <= '0;
      has_parent         <= 1'b0;
      parent             <= '0;
`ifdef RPE_REV_B
      parent_start       <= '0;
`endif
      split              <= 1'b0;
      merge              <= 1'b0;
      ends               <= '0;
      previous_has_child <= 1'b0;
      queue_write        <= '0;
      queue_score        <= '0;
      queue_buffer       <= '0;
    end else begin
      // current runs
      current_head  <= current_head + CBITS'(taken);
      current_count <= current_count_after[taken];
      if (fill != '0) begin
        next_fill_start <= fill_start[FBITS'(fill)];
      end
      for (int u = 0; u < CWIN; u++) begin
        current_run[u]  <= current_run_next[u];
        current_here[u] <= current_here_next[u];
      end

      // previous window
      for (int s = 0; s <= LANES; s++) begin
        window_start[s] <= window_start_next[s];
        window_valid[s] <= window_valid_next[s];
      end
      for (int v = 0; v < LANES; v++) begin
        window_polarity[v] <= window_polarity_next[v];
        previous_exists[v] <= previous_exists_next[v];
        previous_last[v]   <= previous_last_next[v];
      end

      // finish queue
      queue_write  <= queue_write + 3'(taken);
      queue_score  <= queue_score + 3'(record_valid && record_ready);
      queue_buffer <= queue_buffer + 3'(buffer_skip) + (buffer_word ? (buffer_first.row_last ? 3'd1 : 3'd2) : 3'd0);

      // previous queues
      for (int u = 0; u < CWIN; u++) begin
        if (2'(u) < current_pass && head_slot_ok[u]) begin
          previous_valid[!active][index_plus[u][2:0]] <= 1'b1;
        end
      end
      if (row_end) begin
        previous_valid[active] <= '0;
      end else begin
        for (int s = 0; s < LANES; s++) begin
          if (2'(s) < previous_pass) begin
            previous_valid[active][slot_plus[s]] <= 1'b0;
          end
        end
        if (fill_write) begin
          previous_valid[active][{read_slot[1], 1'b0}] <= 1'b1;
          previous_valid[active][{read_slot[1], 1'b1}] <= 1'b1;
        end
      end

      // reads
      read_pending <= {read_pending[0] && !row_end, read_issue && !row_end};
      read_slot[0] <= read_word[1:0];
      read_slot[1] <= read_slot[0];

      if (row_end) begin
        active             <= !active;
        bank               <= !bank;
        previous_slot      <= '0;
        previous_left      <= index_plus[current_pass];
        previous_length    <= current_run[current_pass == 2'd2 ? CWIN - 1 : 0].next_start;
        read_word          <= 9'(HEAD / 2);
        read_left          <= read_left_change[current_pass];
        read_gap           <= 4'(HEAD);
        current_index      <= '0;
        row_open           <= 1'b0;
        row                <= row_now + 12'd1;
        label_counter      <= label_base;
        label_pending      <= step_new[LANES];
        has_parent         <= 1'b0;
        split              <= 1'b0;
        merge              <= 1'b0;
        ends               <= '0;
        previous_has_child <= 1'b0;
      end else begin
        previous_slot <= slot_plus[previous_pass];
        previous_left <= left_minus[previous_pass];
        read_gap      <= read_gap_after[previous_pass];
        if (read_issue) begin
          read_word <= read_word + 9'd1;
          read_left <= (read_left > 11'd2) ? read_left - 11'd2 : '0;
        end
        if (step_run[0]) begin
          current_index      <= index_plus[current_pass][9:0];
          row_open           <= 1'b1;
          row_zero           <= row_zero_now;
          row                <= row_now;
          label_counter      <= label_base;
          label_pending      <= step_new[LANES];
          has_parent         <= step_parent[LANES];
          parent             <= step_label[LANES];
`ifdef RPE_REV_B
          parent_start       <= step_parent_start[LANES];
`endif
          split              <= step_split[LANES];
          merge              <= step_merge[LANES];
          ends               <= step_fresh[LANES] ? 8'(step_added[LANES]) : ends_plus[step_added[LANES]];
          previous_has_child <= step_child[LANES];
        end
      end
    end
  end

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  // The reset only disables the checks, it reaches no flop here.
  assert property (@(posedge clk) disable iff (!rst_n) !(empty_take && row_open));
  assert property (@(posedge clk) disable iff (!rst_n) !buffer_word || !buffer_first.index[0]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(buffer_read && buffer_write && buffer_read_bank == buffer_write_bank));
  assert property (@(posedge clk) disable iff (!rst_n) queue_used <= 3'(FQ_DEPTH));
  // verilator lint_on SYNCASYNCNET

endmodule
