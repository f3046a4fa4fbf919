--- a/tb/ikebana_rpe_tb.sv
+++ b/tb/ikebana_rpe_tb.sv
@@ -151,7 +151,11 @@
   // alone. VERSION is unnamed in A and B and reads 0 there like every other such address.
 `ifdef RPE_REV_B1
   localparam logic [31:0] ID_VALUE = 32'h52504542;
+`ifdef RPE_REV_B2
+  localparam logic [31:0] VERSION_VALUE = 32'h2;
+`else
   localparam logic [31:0] VERSION_VALUE = 32'h1;
+`endif
   localparam string EXPECT_FILE = ".revb1.expect.hex";
   localparam string ALT_EXPECT_FILE = ".revb1.alt.expect.hex";
 `elsif RPE_REV_B
@@ -268,11 +272,28 @@
     end
   end
 
+  // While reg_clock_locked is set, clk_reg is made from clk_core rather than run at 20 ns. Its
+  // period is then exactly three core periods, and each of its edges falls a quarter of a core
+  // period after an edge of clk_core. The switch is made in a low phase, which it lengthens, so
+  // no short pulse is made.
+  bit reg_clock_locked;
+
   initial begin
     clk_reg = 1'b0;
+    reg_clock_locked = 1'b0;
     #3.1;
     forever begin
-      #10.0 clk_reg = ~clk_reg;
+      #10.0 clk_reg = 1'b1;
+      #10.0 clk_reg = 1'b0;
+      if (reg_clock_locked) begin
+        #10.0;
+        while (reg_clock_locked) begin
+          @(posedge clk_core) #(period_ns / 4.0) clk_reg = 1'b1;
+          @(posedge clk_core);
+          @(negedge clk_core) #(period_ns / 4.0) clk_reg = 1'b0;
+          @(posedge clk_core);
+        end
+      end
     end
   end
 
@@ -2186,6 +2207,614 @@
       $display("status sweep passed");
   endtask
 
+  // CONFIGURATION PROBE
+  // Sets A and B share WIDTH and HEIGHT, and differ from each other and from the reset values in
+  // every other field. The probe frame is PROBE_ROWS rows of PROBE_TILES tiles drawn by
+  // probe_pixel. The words it gives under each set were computed with the reference model
+  // (model/rpe_model.py, revision b1). The model also shows that every mix of either set with
+  // reset values in those six fields changes the words, and so does any one field of either set
+  // turned to the other set's value, except NOISE of set B at set A's value. WIDTH or HEIGHT at
+  // its reset value breaks the frame itself, which the words and the counters show.
+  localparam int PROBE_TILES = 4;
+  localparam int PROBE_ROWS = 8;
+  localparam int PROBE_WAIT = 4000;       // core cycles from the last beat to the last word
+  localparam int PROBE_QUIET = 32;        // core cycles after it in which no word may follow
+
+  logic [31:0] set_value [2][A_WIDTH:A_NOISE];
+  logic [64:0] set_words [2][4];
+  int          set_word_count [2];
+  int          probe_tile [PROBE_TILES][5];  // kind, module, dark, light, lean
+
+  initial begin
+    set_value[0] = '{3, 7, 94, 6, 9, 2, 2, 2};
+    set_words[0] = '{{1'b0, 64'h00010024a0008002}, {1'b1, 64'h000100031000c003}, 65'd0, 65'd0};
+    set_word_count[0] = 2;
+    set_value[1] = '{3, 7, 83, 5, 14, 15, 4, 11};
+    set_words[1] = '{{1'b1, 64'h00010038e0004001}, 65'd0, 65'd0, 65'd0};
+    set_word_count[1] = 1;
+    probe_tile[0] = '{3, 5, 70, 240, 1};
+    probe_tile[1] = '{0, 11, 72, 205, 3};
+    probe_tile[2] = '{0, 12, 112, 254, 2};
+    probe_tile[3] = '{3, 9, 58, 143, 3};
+  end
+
+  // kind 0 leaning bars, 1 horizontal bars, 2 checker, 3 plain
+  function automatic logic [7:0] probe_pixel(input int x, input int y);
+    int tile;
+    int u;
+    int level;
+    tile = x / 32;
+    u = x % 32;
+    case (probe_tile[tile][0])
+      0: level = (u + probe_tile[tile][4] * y) / probe_tile[tile][1];
+      1: level = y / probe_tile[tile][1] + (u >= 16 ? 1 : 0);
+      2: level = u / probe_tile[tile][1] + y / probe_tile[tile][1];
+      default: level = 1;
+    endcase
+    return 8'((level % 2 == 0) ? probe_tile[tile][2] : probe_tile[tile][3]);
+  endfunction
+
+  function automatic logic [31:0] probe_data(input int beat, input int y);
+    logic [31:0] data;
+    for (int lane = 0; lane < 4; lane++)
+      data[8 * lane +: 8] = probe_pixel(4 * beat + lane, y);
+    return data;
+  endfunction
+
+  // Rows of row_beats beats, the probe tiles at their left and dark pixels after them, one beat
+  // a cycle.
+  task automatic stream_probe(input int row_beats);
+    longint waited;
+    @(posedge clk_core);
+    #(DRIVE_NS);
+    for (int y = 0; y < PROBE_ROWS; y++)
+      for (int beat = 0; beat < row_beats; beat++) begin
+        pix_valid = 1'b1;
+        pix_data = beat < PROBE_TILES * 8 ? probe_data(beat, y) : 32'd0;
+        pix_sof = y == 0 && beat == 0;
+        pix_eol = beat == row_beats - 1;
+        waited = 0;
+        forever begin
+          @(posedge clk_core);
+          if (pix_ready)
+            break;
+          waited++;
+          if (waited > 20000)
+            fail($sformatf("%s: probe beat not taken", case_name));
+        end
+        track_beat(pix_sof, pix_eol);
+        #(DRIVE_NS);
+      end
+    pix_idle();
+  endtask
+
+  task automatic wait_probe_words();
+    longint waited;
+    waited = 0;
+    while (waited < PROBE_WAIT && !(mon_main_alive && mon_count >= n_props) &&
+           !(mon_alt_alive && mon_count >= n_alt)) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    repeat (PROBE_QUIET)
+      @(posedge clk_core);
+  endtask
+
+  // Writes the registers of a set that do not already hold its values.
+  task automatic write_set(input int which);
+    for (int a = A_WIDTH; a <= A_NOISE; a++)
+      if (mirror[a] !== set_value[which][a])
+        reg_write(a[7:0], set_value[which][a]);
+  endtask
+
+  function automatic string set_name(input int which);
+    return which ? "set B" : "set A";
+  endfunction
+
+  // Sends the probe frame and returns the set that the core ran it with, 0 for A and 1 for B.
+  task automatic probe_core(input string what, output int which);
+    bit          main_full;
+    bit          alt_full;
+    logic [31:0] errors;
+
+    case_name = what;
+    for (int k = 0; k < 4; k++) begin
+      expect_mem[k] = {3'd0, set_words[0][k]};
+      alt_mem[k] = {3'd0, set_words[1][k]};
+    end
+    n_props = set_word_count[0];
+    n_alt = set_word_count[1];
+    has_alt = 1'b1;
+    committed[A_WIDTH] = set_value[0][A_WIDTH];
+    committed[A_HEIGHT] = set_value[0][A_HEIGHT];
+    frame_shift = 4'(frames_ended);
+    mon_begin();
+
+    stream_probe(PROBE_TILES * 8);
+    wait_probe_words();
+    mon_on = 1'b0;
+    frame_shift = 4'd0;
+    main_full = mon_main_alive && mon_count == n_props;
+    alt_full = mon_alt_alive && mon_count == n_alt;
+    if (!main_full && !alt_full) begin
+      reg_read(A_ERRORS, errors);
+      fail($sformatf("%s: the core ran neither set A nor set B, %0d words, ERRORS %08h where %08h was due%s%s",
+                     what, mon_count, errors, {eol_errors[15:0], sof_errors[15:0]},
+                     mon_note_main != "" ? {"; set A: ", mon_note_main} : "",
+                     mon_note_alt != "" ? {"; set B: ", mon_note_alt} : ""));
+    end
+    which = alt_full ? 1 : 0;
+
+    // The frame end reaches the counters long before the words leave, so the copies are fresh.
+    reg_expect(A_FRAMES, frames_ended & 32'hffff, {what, ", FRAMES after the probe"});
+    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, {what, ", ERRORS after the probe"});
+  endtask
+
+  // RESET PHASES
+  // Each reset of a sweep is binned by its phase against both clocks, and every bin must be hit.
+  localparam int PHASE_BINS = 8;
+
+  realtime reg_edge_at;
+  realtime core_edge_at;
+  int      reg_phase_hits [PHASE_BINS];
+  int      core_phase_hits [PHASE_BINS];
+
+  initial begin
+    reg_edge_at = 0.0;
+    core_edge_at = 0.0;
+  end
+
+  always @(posedge clk_reg)
+    reg_edge_at = $realtime;
+
+  always @(posedge clk_core)
+    core_edge_at = $realtime;
+
+  task automatic phases_clear();
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      reg_phase_hits[b] = 0;
+      core_phase_hits[b] = 0;
+    end
+  endtask
+
+  task automatic phases_note();
+    int reg_bin;
+    int core_bin;
+    reg_bin = int'($floor(($realtime - reg_edge_at) * PHASE_BINS / 20.0));
+    core_bin = int'($floor(($realtime - core_edge_at) * PHASE_BINS / period_ns));
+    reg_phase_hits[reg_bin < PHASE_BINS ? reg_bin : PHASE_BINS - 1]++;
+    core_phase_hits[core_bin < PHASE_BINS ? core_bin : PHASE_BINS - 1]++;
+  endtask
+
+  task automatic phases_check(input string what);
+    string text;
+    text = "";
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      if (reg_phase_hits[b] == 0 || core_phase_hits[b] == 0)
+        fail($sformatf("%s: no reset fell in phase %0d/%0d of clk_reg (%0d) or clk_core (%0d)", what, b,
+                       PHASE_BINS, reg_phase_hits[b], core_phase_hits[b]));
+      text = {text, $sformatf(" %0d/%0d", reg_phase_hits[b], core_phase_hits[b])};
+    end
+    $display("%s: resets by eighth of clk_reg/clk_core:%s", what, text);
+  endtask
+
+  // Puts both domains through a minimum reset and waits for the register port.
+  task automatic sweep_start();
+    reset_pulse(1'b1, 1'b1, min_reset_ns);
+    mirror_reset();
+    commit_mirror();
+    tracker_begin();
+    proposals_total = 0;
+    wait_reg_domain();
+  endtask
+
+  // CONFIGURATION TRANSFER SWEEP
+  // The core runs one set, the other is written and committed, and a reset falls offset_ns
+  // after reg_req of the COMMIT write rises.
+  bit      point_fell;                    // the reset of the point has fallen
+  bit      point_over;                    // and has been released
+
+  task automatic transfer_point(input bit core, input int from, input real offset_ns,
+                                output int which);
+    logic [31:0] data;
+    bit          acked;
+    int          to;
+    string       what;
+
+    to = 1 - from;
+    what = $sformatf("%s reset %0.1f ns into the commit of %s over %s", kind_text(core), offset_ns,
+                     set_name(to), set_name(from));
+    write_set(to);
+    reg_acquire();
+    point_over = 1'b0;
+    fork
+      begin
+        #(DRIVE_NS + offset_ns);
+        phases_note();
+        if (core) begin
+          rst_core_n = 1'b0;
+          core_reset_started();
+        end else begin
+          rst_reg_n = 1'b0;
+          reg_reset_started();
+        end
+        #(min_reset_ns);
+        reset_release(core, !core);
+        point_over = 1'b1;
+      end
+    join_none
+    reg_transfer(1'b1, A_COMMIT, 32'd1, data, acked, 1'b0);
+    reg_release();
+    if (acked)
+      commit_mirror();
+    wait (point_over);
+    wait_reg_domain();
+
+    if (core) begin
+      tracker_restart();
+      proposals_total = 0;
+      poll_commit();
+    end else begin
+      mirror_reset();
+      reg_expect(A_COMMIT, 32'd0, {what, ", COMMIT after the release"});
+    end
+    probe_core(what, which);
+
+    if (core && which != to)
+      fail($sformatf("%s: the core kept %s after its own reset", what, set_name(from)));
+    if (!core && !acked && which != from)
+      fail($sformatf("%s: the write was cut before reg_ack, yet the core ran %s", what, set_name(to)));
+  endtask
+
+  // Clock cycles from the rise of reg_req for the COMMIT write until COMMIT reads 0.
+  task automatic transfer_span(input int to, output int span);
+    longint      start;
+    logic [31:0] data;
+    bit          done;
+    write_set(to);
+    reg_acquire();
+    start = reg_cycle;
+    reg_transfer(1'b1, A_COMMIT, 32'd1, data, done, 1'b1);
+    do
+      reg_transfer(1'b0, A_COMMIT, 32'd0, data, done, 1'b1);
+    while (data[0] && reg_cycle - start < 2000);
+    span = int'(reg_cycle - start);
+    #(DRIVE_NS);
+    reg_idle();
+    @(posedge clk_reg);
+    reg_release();
+    commit_mirror();
+  endtask
+
+  // The reset is stepped by RESET_STEP_NS from the COMMIT write to the read of COMMIT that
+  // returns 0, after which the core holds the set. The step divides neither period, so the
+  // points also walk through the phases of clk_core.
+  localparam real RESET_STEP_NS = 3.1;
+
+  task automatic transfer_sweep(input bit core);
+    int  span;
+    int  which;
+    int  runs [2];
+    real span_ns;
+    int  points;
+
+    sweep_start();
+    write_set(0);
+    commit();
+    probe_core("set A after both resets", which);
+    if (which != 0)
+      fail("set A was committed, the core ran set B");
+    transfer_span(1, span);
+    probe_core("set B after its commit", which);
+    if (which != 1)
+      fail("set B was committed, the core ran set A");
+    span_ns = 20.0 * span;
+    $display("%s: COMMIT reads 0 %0d clk_reg cycles after the write starts", test_name, span);
+
+    phases_clear();
+    runs = '{0, 0};
+    points = 0;
+    for (int step = 0; 0.35 + step * RESET_STEP_NS < span_ns; step++) begin
+      transfer_point(core, which, 0.35 + step * RESET_STEP_NS, which);
+      runs[which]++;
+      points++;
+    end
+    phases_check(test_name);
+    $display("%s: %0d %s resets, the core then ran set A %0d times and set B %0d times", test_name,
+             points, kind_text(core), runs[0], runs[1]);
+  endtask
+
+  // STATUS TRANSFER SWEEP
+  // A frame end puts a new counter copy on its way, back to back reads of FRAMES follow, and the
+  // resets fall offset_ns after the frame's last beat. Each read gives the old or the new count,
+  // or zero once a core reset has fallen, and never a count again after that zero. After the
+  // release the counters settle to the core's own counts with no false or repeated event.
+  task automatic status_point(input bit core, input bit regs, input real offset_ns);
+    logic [31:0] data;
+    bit          done;
+    bit          zero_seen;
+    int          frames_before;
+    string       what;
+
+    what = $sformatf("%s %0.1f ns after a frame end",
+                     core && regs ? "both resets" : {kind_text(core), " reset"}, offset_ns);
+    // a count that differs from zero, and a settled copy of it
+    if (frames_ended == 0) begin
+      tiny_frame();
+      repeat (20)
+        @(posedge clk_reg);
+    end
+    reg_write(A_EVENTS, 32'd7);
+    events_cleared(3'b111);
+    frames_before = frames_ended;
+    tiny_frame();
+
+    reg_acquire();
+    point_fell = 1'b0;
+    point_over = 1'b0;
+    fork
+      begin
+        #(offset_ns);
+        phases_note();
+        point_fell = 1'b1;
+        if (core) begin
+          rst_core_n = 1'b0;
+          core_reset_started();
+        end
+        if (regs) begin
+          rst_reg_n = 1'b0;
+          reg_reset_started();
+        end
+        #(min_reset_ns);
+        reset_release(core, regs);
+        point_over = 1'b1;
+      end
+    join_none
+    @(posedge clk_reg);
+    done = 1'b1;
+    zero_seen = 1'b0;
+    while (done && !point_over) begin
+      reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b1);
+      if (!done)
+        break;
+      if (data == 32'd0 && core && point_fell)
+        zero_seen = 1'b1;
+      else if ((int'(data) != frames_before && int'(data) != frames_ended) || zero_seen)
+        fail($sformatf("%s: FRAMES reads %08h, %0d frames before the frame end", what, data,
+                       frames_before));
+    end
+    if (done) begin
+      #(DRIVE_NS);
+      reg_idle();
+      @(posedge clk_reg);
+    end
+    reg_release();
+    wait (point_over);
+
+    // first cycle after the release
+    @(posedge clk_reg);
+    reg_acquire_now();
+    reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b0);
+    reg_release();
+    if (!done || (data != 32'd0 && ((int'(data) != frames_ended && int'(data) != frames_before) || zero_seen)))
+      fail($sformatf("%s: FRAMES reads %08h after the release", what, data));
+
+    if (core) begin
+      tracker_restart();
+      proposals_total = 0;
+    end
+    if (regs)
+      mirror_reset();
+    repeat (20)
+      @(posedge clk_reg);
+    reg_expect(A_FRAMES, frames_ended & 32'hffff, {what, ", FRAMES once settled"});
+    reg_expect(A_ERRORS, 32'd0, {what, ", ERRORS once settled"});
+
+    // the frame end may still show once, where no register reset cleared it
+    reg_read(A_EVENTS, data);
+    if (data == 32'd1 && !regs) begin
+      reg_write(A_EVENTS, 32'd1);
+      repeat (20)
+        @(posedge clk_reg);
+      reg_read(A_EVENTS, data);
+    end
+    if (data != 32'd0)
+      fail($sformatf("%s: EVENTS reads %08h", what, data));
+    events_cleared(3'b111);
+    if (core && regs)
+      tiny_setup();
+  endtask
+
+  // A round of the counter handshake takes two clk_reg and three clk_core cycles, and the span
+  // holds it with margin.
+  localparam real STATUS_SPAN_NS = 90.0;
+
+  task automatic status_sweep();
+    string name;
+    sweep_start();
+    tiny_setup();
+    tiny_quiet();
+    tiny_frame();
+    tiny_frame();
+    for (int kind = 1; kind <= 3; kind++) begin
+      name = kind == 3 ? "both resets" : {kind_text(kind == 1), " reset"};
+      phases_clear();
+      for (int step = 0; 0.35 + step * RESET_STEP_NS < STATUS_SPAN_NS; step++)
+        status_point(kind[0], kind[1], 0.35 + step * RESET_STEP_NS);
+      phases_check($sformatf("%s over a status transfer", name));
+    end
+    mon_finish(which_unused);
+  endtask
+
+  // RESET VALUES REFETCHED
+  // A register reset alone leaves the core with its set, and a later core reset alone, with no
+  // commit between, makes the core fetch the reset values. The probe tiles then lead rows of the
+  // reset width, and a sof ends the frame, which the reset height would leave open. The word it
+  // gives was computed with the reference model, which also shows that any one field at the value
+  // of set A or set B changes it, except DENSITY at set B's value.
+  localparam int          RESET_ROW_BEATS = 1024;
+  localparam logic [64:0] RESET_WORD = {1'b1, 64'h0002007790008001};
+
+  task automatic reset_refetch();
+    int which;
+    sweep_start();
+    write_set(0);
+    commit();
+    reset_pulse(1'b0, 1'b1, min_reset_ns);
+    mirror_reset();
+    wait_reg_domain();
+    probe_core("register reset alone", which);
+    if (which != 0)
+      fail("after a register reset alone the core ran set B");
+
+    reset_pulse(1'b1, 1'b0, min_reset_ns);
+    tracker_restart();
+    proposals_total = 0;
+    wait_reg_domain();
+    poll_commit();
+    commit_mirror();
+    case_name = "core reset after a register reset, probe at the reset values";
+    expect_mem[0] = {3'd0, RESET_WORD};
+    n_props = 1;
+    has_alt = 1'b0;
+    frame_shift = 4'(frames_ended);
+    mon_begin();
+    stream_probe(RESET_ROW_BEATS);
+    send_beat(32'd0, 1'b1, 1'b0);
+    wait_probe_words();
+    mon_finish(which_unused);
+    frame_shift = 4'd0;
+    reg_expect(A_FRAMES, frames_ended & 32'hffff, {case_name, ", FRAMES"});
+    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, {case_name, ", ERRORS"});
+    $display("reset values fetched after a register reset and a core reset");
+  endtask
+
+  // FIRST COUNTER COPY AFTER A REGISTER RESET
+  // A register reset clears both ends of the counter handshake, so the clk_reg edge at which
+  // FRAMES first shows the core's count again must follow from the release alone. With clk_reg
+  // locked to clk_core, the releases of a group keep one phase against both clocks, while the
+  // assertion moves by one core cycle from reset to reset and so meets every state of the
+  // handshake.
+  localparam int COPY_STEPS = 16;         // assertions, one core cycle apart
+  localparam int COPY_LAG = 16;           // clk_reg cycles a counter copy may lag the core
+
+  // Returns the edge after the release at which the bench takes the first read of FRAMES that
+  // gives the core's count. The reads run back to back from the first cycle after the release, or
+  // from the fourth when late is set. A request in any of the first three cycles is answered at
+  // the third edge, so only the fourth gives the other parity of edges.
+  task automatic first_copy_trial(input int step, input int place, input bit late, output int first);
+    logic [31:0] data;
+    bit          done;
+    int          hold_cycles;
+    int          release_cycles;
+    int          edge_index;
+    real         reg_period;
+    realtime     released_at;
+    string       what;
+
+    reg_period = 3.0 * period_ns;
+    hold_cycles = int'($ceil(min_reset_ns / period_ns)) + step;
+    release_cycles = 3 * ((hold_cycles - step + COPY_STEPS + 2) / 3) + place;
+    what = $sformatf("register reset of %0d core cycles released in core cycle %0d of clk_reg", hold_cycles,
+                     place);
+
+    // Both reset edges fall an eighth of a core period from the nearest edge of either clock.
+    @(posedge clk_reg);
+    #((release_cycles - hold_cycles + 0.375) * period_ns);
+    rst_reg_n = 1'b0;
+    reg_reset_started();
+    #(hold_cycles * period_ns);
+    rst_reg_n = 1'b1;
+    released_at = $realtime;
+    mirror_reset();
+
+    repeat (late ? 3 : 1)
+      @(posedge clk_reg);
+    reg_acquire_now();
+    first = 0;
+    while (first == 0) begin
+      reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b1);
+      edge_index = int'($floor(($realtime - released_at) / reg_period)) + 1;
+      if (!done)
+        fail($sformatf("%s: read of FRAMES lost", what));
+      if (data == 32'(frames_ended))
+        first = edge_index;
+      else if (data != 32'd0)
+        fail($sformatf("%s: FRAMES reads %08h at edge %0d, the core holds %0d", what, data, edge_index,
+                       frames_ended));
+      // the domain leaves reset at edge 2, and a read is taken two edges after its copy
+      else if (edge_index > 2 + COPY_LAG + 2)
+        fail($sformatf("%s: FRAMES still reads 0 at edge %0d after the release", what, edge_index));
+    end
+    #(DRIVE_NS);
+    reg_idle();
+    @(posedge clk_reg);
+    reg_release();
+    repeat (8)
+      @(posedge clk_reg);
+  endtask
+
+  task automatic first_copy_sweep();
+    int    first [COPY_STEPS];
+    int    hold_cycles;
+    string group;
+    string text;
+
+    sweep_start();
+    tiny_setup();
+    tiny_quiet();
+    repeat (3)
+      tiny_frame();
+    settle_status();
+    reg_expect(A_FRAMES, 32'(frames_ended), "FRAMES before the register resets");
+
+    reg_clock_locked = 1'b1;
+    repeat (4)
+      @(posedge clk_reg);
+    hold_cycles = int'($ceil(min_reset_ns / period_ns));
+    for (int place = 0; place < 3; place++)
+      for (int late = 0; late < 2; late++) begin
+        group = $sformatf("release in core cycle %0d of clk_reg, reads from cycle %0d", place, late ? 4 : 1);
+        text = "";
+        for (int step = 0; step < COPY_STEPS; step++) begin
+          first_copy_trial(step, place, late[0], first[step]);
+          text = {text, $sformatf(" %0d", first[step])};
+        end
+        for (int step = 1; step < COPY_STEPS; step++)
+          if (first[step] != first[0])
+            fail($sformatf("%s: FRAMES first gave the count at edges%s after resets of %0d to %0d core cycles",
+                           group, text, hold_cycles, hold_cycles + COPY_STEPS - 1));
+        $display("%s: %s: FRAMES gives the count from edge %0d after each of %0d resets", test_name, group,
+                 first[0], COPY_STEPS);
+      end
+    reg_clock_locked = 1'b0;
+    repeat (4)
+      @(posedge clk_reg);
+    mon_finish(which_unused);
+  endtask
+
+  function automatic bit sweep_name(input string name);
+    return name == "config_reset_sweep" || name == "config_core_sweep" || name == "status_reset_sweep" ||
+           name == "reset_refetch" || name == "status_first_copy";
+  endfunction
+
+  task automatic run_config_sweeps(input string name);
+    case (name)
+      "config_reset_sweep":
+        transfer_sweep(1'b0);
+      "config_core_sweep":
+        transfer_sweep(1'b1);
+      "status_reset_sweep":
+        status_sweep();
+      "reset_refetch":
+        reset_refetch();
+      "status_first_copy":
+        first_copy_sweep();
+      default:
+        fail($sformatf("unknown run %s", name));
+    endcase
+  endtask
+
   // MAIN
   initial begin
     string text;
@@ -2249,7 +2878,7 @@
       "workload", "dense", "malformed", "regions", "small", "orientation", "false_pair": begin
         figures_valid = 1'b1;
         run_cases(1'b0);
-        if (also_name != "") begin
+        if (also_name != "" && !sweep_name(also_name)) begin
           test_name = also_name;
           run_cases(1'b0);
           also_name = "";
@@ -2282,6 +2911,11 @@
       default:
         fail("unknown run");
     endcase
+    if (sweep_name(also_name)) begin
+      test_name = also_name;
+      run_config_sweeps(also_name);
+      also_name = "";
+    end
     if (also_name != "")
       fail($sformatf("+also=%s follows only a plain run", also_name));
 
