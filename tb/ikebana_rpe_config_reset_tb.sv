// Register reset during a configuration transfer, swept over the transfer at the top level.
`timescale 1ns/1ps
module ikebana_rpe_config_reset_tb;
  import rpe_pkg::*;

  localparam logic [7:0] A_COMMIT = 8'h01;
  localparam logic [7:0] A_WIDTH = 8'h02;
  localparam logic [7:0] A_HEIGHT = 8'h03;
  localparam logic [7:0] A_GRADIENT = 8'h04;
  localparam logic [7:0] A_MIN_RUN = 8'h05;
  localparam logic [7:0] A_MODULE = 8'h06;
  localparam logic [7:0] A_DENSITY = 8'h07;
  localparam logic [7:0] A_CORNER = 8'h08;
  localparam logic [7:0] A_NOISE = 8'h09;
  localparam logic [7:0] A_EVENTS = 8'h11;
  localparam logic [7:0] A_FRAMES = 8'h13;
  localparam logic [7:0] A_ERRORS = 8'h14;
  localparam logic [7:0] A_PROPOSALS = 8'h15;

  localparam real DRIVE_NS = 1.0;         // inputs change this long after the sampling edge
  localparam real RESET_NS = 100.0;
  localparam real STEP_NS = 0.5;
  localparam real FIRST_NS = 0.25;        // first reset after the request rises
  localparam real BEYOND_NS = 2.0;        // sweep reach past three core periods
  localparam int  MAX_WORDS = 16;
  localparam int  WORD_WAIT = 1024;       // core cycles from the last beat to the counter reads
  localparam int  SETTLE_REG = 32;        // clk_reg cycles for the counter copies

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_RESET = 2;
  localparam int SET_MIX = 3;
  localparam int SET_NONE = 4;

  // CLOCKS
  real  period_ns;
  logic clk_core;
  logic clk_reg;

  // The core clock runs from absolute edge times, so its period keeps its average at 1 ps resolution.
  initial begin
    string text;
    real   edge_time;
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk_core = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #3.1;
    forever
      #10.0 clk_reg = ~clk_reg;
  end

  // DESIGN
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [31:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        prop_tvalid;
  logic        prop_tready;
  logic [63:0] prop_tdata;
  logic        prop_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  ikebana_rpe dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .prop_tvalid (prop_tvalid),
    .prop_tready (prop_tready),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // VERDICT
  task automatic stop(input string reason);
    $display("CONFIG RESET FAIL: %s (at %0.1f ns)", reason, $realtime);
    $error("config reset bench");
    $finish;
  endtask

  // SETS
  // A and B differ from each other and from the reset values in every field. The frames have B's geometry, so under
  // A and under the reset values every row ends with an eol error. DENSITY of A and B lets one row of bars make a
  // proposal, which the reset value of 24 does not, so the three outcomes differ at the stream.
  config_t sets [3];

  initial begin
    sets[SET_A] = '{width_tiles_m1: 7'd2, height_m1: 12'd5, gradient_threshold: 8'd20, min_run: 4'd5,
                    module_init: 8'd6, density_threshold: 10'd3, corner_threshold: 8'd40, noise_threshold: 8'd60};
    sets[SET_B] = '{width_tiles_m1: 7'd1, height_m1: 12'd7, gradient_threshold: 8'd45, min_run: 4'd6,
                    module_init: 8'd10, density_threshold: 10'd2, corner_threshold: 8'd30, noise_threshold: 8'd50};
    sets[SET_RESET] = CONFIG_RESET;
  end

  function automatic string set_name(input int which);
    case (which)
      SET_A:     return "set A";
      SET_B:     return "set B";
      SET_RESET: return "the reset values";
      SET_MIX:   return "a mix";
      default:   return "no known set";
    endcase
  endfunction

  function automatic int set_of(input config_t values);
    for (int which = SET_A; which <= SET_RESET; which++)
      if (values === sets[which])
        return which;
    return SET_MIX;
  endfunction

  // Names the set that each field of a mix comes from.
  function automatic string mix_text(input config_t values);
    string   text;
    string   names [8];
    int      got [8];
    int      want [3][8];
    names = '{"WIDTH", "HEIGHT", "GRADIENT", "MIN_RUN", "MODULE", "DENSITY", "CORNER", "NOISE"};
    got = '{values.width_tiles_m1, values.height_m1, values.gradient_threshold, values.min_run,
            values.module_init, values.density_threshold, values.corner_threshold, values.noise_threshold};
    for (int which = SET_A; which <= SET_RESET; which++)
      want[which] = '{sets[which].width_tiles_m1, sets[which].height_m1, sets[which].gradient_threshold,
                      sets[which].min_run, sets[which].module_init, sets[which].density_threshold,
                      sets[which].corner_threshold, sets[which].noise_threshold};
    text = "";
    for (int field = 0; field < 8; field++)
      text = {text, field == 0 ? "" : ", ", $sformatf("%s %0d", names[field], got[field]),
              got[field] == want[SET_A][field] ? " (A)" : got[field] == want[SET_B][field] ? " (B)" :
              got[field] == want[SET_RESET][field] ? " (reset)" : ""};
    return text;
  endfunction

  // CONFIGURATION PROBES
  // The sign-off command refuses a bench that reaches inside the design, and this one is run by make alone.
  config_t core_set;
  logic    request;
  logic    capture_clk;

  assign core_set = dut.u_config_cdc.core_set;
  assign request = dut.u_config_cdc.request;
  assign capture_clk = dut.u_config_cdc.core_clk;

  realtime request_rose_at;
  realtime captured_at;
  bit      watching;
  bit      set_moved;

  initial begin
    request_rose_at = 0.0;
    captured_at = 0.0;
    watching = 1'b0;
    set_moved = 1'b0;
  end

  always @(posedge request)
    request_rose_at = $realtime;

  always @(posedge capture_clk)
    captured_at = $realtime;

  always @(core_set)
    if (watching)
      set_moved = 1'b1;

  // REGISTER PORT
  realtime ack_edge_at;

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      ack_edge_at = $realtime;
      #(DRIVE_NS);
      waited++;
      if (waited > 4)
        stop($sformatf("no reg_ack for address %02h", addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'd0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'd0, data);
  endtask

  task automatic write_set(input int which);
    reg_write(A_WIDTH, 32'(sets[which].width_tiles_m1));
    reg_write(A_HEIGHT, 32'(sets[which].height_m1));
    reg_write(A_GRADIENT, 32'(sets[which].gradient_threshold));
    reg_write(A_MIN_RUN, 32'(sets[which].min_run));
    reg_write(A_MODULE, 32'(sets[which].module_init));
    reg_write(A_DENSITY, 32'(sets[which].density_threshold));
    reg_write(A_CORNER, 32'(sets[which].corner_threshold));
    reg_write(A_NOISE, 32'(sets[which].noise_threshold));
  endtask

  task automatic wait_commit(input string what);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      reg_read(A_COMMIT, data);
      reads++;
      if (reads > 50)
        stop($sformatf("%s: COMMIT still reads 1", what));
    end while (data[0]);
  endtask

  // Writes the set, commits it and checks that the core holds it.
  task automatic commit_set(input int which, input string what);
    write_set(which);
    reg_write(A_COMMIT, 32'd1);
    wait_commit(what);
    repeat (4)
      @(posedge clk_core);
    if (core_set !== sets[which])
      stop($sformatf("%s: the core holds %s after the commit of %s", what, set_name(set_of(core_set)),
                     set_name(which)));
  endtask

  // RESETS
  task automatic reset_both();
    @(posedge clk_reg);
    #3.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
  endtask

  // FRAMES
  // Two tiles of vertical bars, 6 pixels wide in the first and 7 in the second, with a dark margin. Their runs fall in
  // bin 1 of A and of B, and no corner is found, so each set gives 1D tiles.
  function automatic logic [7:0] pixel(input int x);
    if (x < 4 || x >= 60)
      return 8'd30;
    if (x < 32)
      return ((x - 4) / 6) % 2 == 0 ? 8'd220 : 8'd30;
    return ((x - 32) / 7) % 2 == 0 ? 8'd220 : 8'd30;
  endfunction

  task automatic send_frame();
    int row_beats;
    bit ready_seen;
    row_beats = (int'(sets[SET_B].width_tiles_m1) + 1) * 8;
    @(posedge clk_core);
    #(DRIVE_NS);
    for (int y = 0; y <= int'(sets[SET_B].height_m1); y++)
      for (int beat = 0; beat < row_beats; beat++) begin
        pix_valid = 1'b1;
        for (int lane = 0; lane < 4; lane++)
          pix_data[8 * lane +: 8] = pixel(4 * beat + lane);
        pix_sof = y == 0 && beat == 0;
        pix_eol = beat == row_beats - 1;
        do begin
          @(negedge clk_core);
          ready_seen = pix_ready;
          @(posedge clk_core);
        end while (!ready_seen);
        #(DRIVE_NS);
      end
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_data = 32'd0;
  endtask

  // OUTCOMES
  // An outcome holds the proposal words with prop_tlast, and FRAMES, ERRORS, PROPOSALS and EVENTS after the frames.
  logic [64:0] words [MAX_WORDS];
  int          word_count;
  bit          collecting;

  initial begin
    word_count = 0;
    collecting = 1'b0;
  end

  // prop_tready stays high, so every word valid at a falling edge is taken at the next rising edge.
  always @(negedge clk_core)
    if (collecting && rst_core_n && prop_tvalid) begin
      if (word_count < MAX_WORDS)
        words[word_count] = {prop_tlast, prop_tdata};
      word_count++;
    end

  logic [64:0] reference_words [3][MAX_WORDS];
  int          reference_count [3];
  logic [31:0] reference_regs [3][4];
  logic [31:0] got_regs [4];

  // The collection stays open over the counter reads, so a late word shows.
  task automatic run_frames();
    int taken;
    word_count = 0;
    collecting = 1'b1;
    send_frame();
    send_frame();
    repeat (WORD_WAIT)
      @(posedge clk_core);
    taken = word_count;
    repeat (SETTLE_REG)
      @(posedge clk_reg);
    reg_read(A_FRAMES, got_regs[0]);
    reg_read(A_ERRORS, got_regs[1]);
    reg_read(A_PROPOSALS, got_regs[2]);
    reg_read(A_EVENTS, got_regs[3]);
    collecting = 1'b0;
    if (word_count != taken)
      stop($sformatf("a proposal word came more than %0d core cycles after the frames", WORD_WAIT));
    if (word_count > MAX_WORDS)
      stop($sformatf("%0d proposal words, more than the bench keeps", word_count));
  endtask

  function automatic int outcome_of();
    for (int which = SET_A; which <= SET_RESET; which++) begin
      bit same;
      same = word_count == reference_count[which];
      for (int k = 0; k < 4; k++)
        same &= got_regs[k] === reference_regs[which][k];
      for (int k = 0; k < word_count && k < MAX_WORDS; k++)
        same &= words[k] === reference_words[which][k];
      if (same)
        return which;
    end
    return SET_NONE;
  endfunction

  function automatic string counts_text();
    return $sformatf("%0d words, FRAMES %0d, sof errors %0d, eol errors %0d, PROPOSALS %0d, EVENTS %03b", word_count,
                     got_regs[0], got_regs[1][15:0], got_regs[1][31:16], got_regs[2], got_regs[3][2:0]);
  endfunction

  // REFERENCE RUNS
  // Each set runs the two frames after both resets. With no commit the core fetches the reset values.
  task automatic reference_run(input int which);
    reset_both();
    if (which == SET_RESET) begin
      wait (pix_ready);
      repeat (4)
        @(posedge clk_core);
      if (core_set !== CONFIG_RESET)
        stop("the core does not hold the reset values after both resets");
    end else begin
      commit_set(which, {"reference run of ", set_name(which)});
    end
    run_frames();
    reference_count[which] = word_count;
    for (int k = 0; k < MAX_WORDS; k++)
      reference_words[which][k] = k < word_count ? words[k] : 65'd0;
    for (int k = 0; k < 4; k++)
      reference_regs[which][k] = got_regs[k];
    $display("reference under %s: %s", set_name(which), counts_text());
    for (int k = 0; k < word_count; k++)
      $display("  word %0d: %016h%s", k, words[k][63:0], words[k][64] ? " last" : "");
  endtask

  task automatic check_references();
    for (int first = SET_A; first < SET_RESET; first++)
      for (int second = first + 1; second <= SET_RESET; second++) begin
        bit same;
        same = reference_count[first] == reference_count[second];
        for (int k = 0; k < 4; k++)
          same &= reference_regs[first][k] === reference_regs[second][k];
        for (int k = 0; k < MAX_WORDS; k++)
          same &= reference_words[first][k] === reference_words[second][k];
        if (same)
          stop($sformatf("the frames give the same outcome under %s and %s", set_name(first), set_name(second)));
      end
    if (reference_count[SET_A] == 0 || reference_count[SET_B] == 0)
      stop("set A or set B gives no proposal");
  endtask

  // SWEEP POINT
  // The COMMIT write of B is placed at the clk_reg edge, of the next four, that brings the request's rise closest to
  // the wanted clk_core phase. The phase is the time from the rise to the next clk_core edge.
  real     point_phase;
  realtime point_capture_delay;

  function automatic real core_phase(input realtime at);
    real cycles;
    cycles = (at - period_ns / 2.0) / period_ns;
    return period_ns * (1.0 - (cycles - $floor(cycles)));
  endfunction

  task automatic align_commit(input real target_ns);
    realtime edge_at;
    real     best;
    int      best_wait;
    @(posedge clk_reg);
    edge_at = $realtime;
    best = period_ns;
    best_wait = 0;
    for (int wait_edges = 0; wait_edges < 4; wait_edges++) begin
      real distance;
      distance = core_phase(edge_at + 20.0 * (wait_edges + 4)) - target_ns;
      if (distance < 0.0)
        distance = -distance;
      if (period_ns - distance < distance)
        distance = period_ns - distance;
      if (distance < best) begin
        best = distance;
        best_wait = wait_edges;
      end
    end
    repeat (best_wait)
      @(posedge clk_reg);
  endtask

  task automatic sweep_point(input real offset_ns, input real target_ns, output config_t held_set, output int held,
                             output int outcome);
    realtime request_at;
    realtime fall_at;

    reset_both();
    commit_set(SET_A, $sformatf("offset %0.2f ns, first commit", offset_ns));
    write_set(SET_B);
    align_commit(target_ns);
    reg_write(A_COMMIT, 32'd1);

    // The request rises two clk_reg edges after the edge that raises reg_ack.
    request_at = ack_edge_at + 40.0;
    fall_at = request_at + offset_ns;
    #(fall_at - $realtime);
    if (request_rose_at != request_at)
      stop($sformatf("offset %0.2f ns: the request rose at %0.3f ns, not at %0.3f ns", offset_ns, request_rose_at,
                     request_at));
    point_phase = core_phase(request_at);
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_reg_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    repeat (4)
      @(posedge clk_core);

    // Frames go in before any new commit, which would replace the set under test.
    held_set = core_set;
    held = set_of(held_set);
    set_moved = 1'b0;
    watching = 1'b1;
    run_frames();
    watching = 1'b0;
    outcome = outcome_of();
    if (set_moved)
      outcome = SET_NONE;

    // Software writes and commits its set again after a register reset alone.
    commit_set(SET_B, $sformatf("offset %0.2f ns, commit after the reset", offset_ns));
    point_capture_delay = captured_at - request_rose_at;
  endtask

  // SWEEP
  initial begin
    int      points;
    int      failures;
    config_t held_set;
    int      held;
    int      outcome;
    int      runs [2];
    int      phase_hits [4];
    string   reset_list;
    string   mix_list;
    string   other_list;
    real     offset_ns;
    real     last_offset_ns;
    realtime latest_capture;

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = 32'd0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    prop_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'd0;
    failures = 0;
    #1;

    for (int which = SET_A; which <= SET_RESET; which++)
      reference_run(which);
    check_references();

    points = 0;
    runs = '{0, 0};
    phase_hits = '{0, 0, 0, 0};
    reset_list = "";
    mix_list = "";
    other_list = "";
    last_offset_ns = 0.0;
    latest_capture = 0.0;
    // The wanted phase steps by the golden ratio of a core period, so neighbouring offsets meet unlike phases.
    for (int step = 0; FIRST_NS + step * STEP_NS < 3.0 * period_ns + BEYOND_NS; step++) begin
      real target_ns;
      offset_ns = FIRST_NS + step * STEP_NS;
      last_offset_ns = offset_ns;
      target_ns = period_ns * ((0.5 + 0.618034 * step) - $floor(0.5 + 0.618034 * step));
      sweep_point(offset_ns, target_ns, held_set, held, outcome);
      points++;
      phase_hits[int'($floor(point_phase * 4.0 / period_ns)) % 4]++;
      if (point_capture_delay > latest_capture)
        latest_capture = point_capture_delay;

      if ((held == SET_A || held == SET_B) && outcome == held) begin
        runs[held]++;
        $display("offset %5.2f ns, core edge %4.2f ns after the request: %s", offset_ns, point_phase,
                 set_name(held));
      end else begin
        failures++;
        $display("POINT FAIL offset %0.2f ns, core edge %0.2f ns after the request: the core holds %s%s, the outcome is that of %s%s, %s",
                 offset_ns, point_phase, set_name(held), held == SET_MIX ? {" (", mix_text(held_set), ")"} : "",
                 set_name(outcome), set_moved ? ", the set changed under the frames" : "", counts_text());
        if (held == SET_RESET)
          reset_list = {reset_list, $sformatf(" %0.2f", offset_ns)};
        else if (held == SET_MIX)
          mix_list = {mix_list, $sformatf(" %0.2f", offset_ns)};
        else
          other_list = {other_list, $sformatf(" %0.2f", offset_ns)};
      end
    end

    $display("core edge after the request, by quarter of clk_core: %0d %0d %0d %0d; latest capture %0.2f ns after the request",
             phase_hits[0], phase_hits[1], phase_hits[2], phase_hits[3], latest_capture);
    for (int quarter = 0; quarter < 4; quarter++)
      if (phase_hits[quarter] == 0)
        stop($sformatf("no reset had the core edge in quarter %0d of clk_core", quarter));
    if (latest_capture >= last_offset_ns)
      stop($sformatf("the sweep ends at %0.2f ns, before a capture %0.2f ns after the request", last_offset_ns,
                     latest_capture));

    if (failures != 0) begin
      $display("CONFIG RESET FAIL: %0d of %0d register resets at %0.3f ns%s%s%s", failures, points, period_ns,
               reset_list != "" ? {", the core took the reset values at", reset_list, " ns"} : "",
               mix_list != "" ? {", a mix at", mix_list, " ns"} : "",
               other_list != "" ? {", another outcome at", other_list, " ns"} : "");
      $error("config reset bench");
    end else begin
      $display("CONFIG RESET PASS: %0d register resets at %0.3f ns, set A %0d times, set B %0d times", points,
               period_ns, runs[SET_A], runs[SET_B]);
    end
    $finish;
  end

endmodule
