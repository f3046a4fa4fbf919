// Configuration set of each frame against a commit written while accepted frames wait in the input stage.
`timescale 1ns/1ps
module ikebana_rpe_frame_set_tb;

  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_WIDTH = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT = 8'h03;
  localparam logic [7:0] ADDR_GRADIENT = 8'h04;
  localparam logic [7:0] ADDR_MIN_RUN = 8'h05;
  localparam logic [7:0] ADDR_MODULE = 8'h06;
  localparam logic [7:0] ADDR_DENSITY = 8'h07;
  localparam logic [7:0] ADDR_CORNER = 8'h08;
  localparam logic [7:0] ADDR_NOISE = 8'h09;
  localparam logic [7:0] ADDR_EVENTS = 8'h11;
  localparam logic [7:0] ADDR_FRAMES = 8'h13;
  localparam logic [7:0] ADDR_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_PROPOSALS = 8'h15;

  // SCENE
  localparam int OLD_DENSITY = 1;
  localparam int NEW_DENSITY = 1000;
  localparam int LEAD_COUNT = 4;
  localparam int LEADS [LEAD_COUNT] = '{6, 8, 10, 12};   // one-beat frames ahead of the well-formed ones
  localparam int OFFSET_COUNT = 7;
  localparam int OFFSETS [OFFSET_COUNT] = '{0, 1, 2, 4, 7, 12, 21};
  localparam int LATE_FRAMES = 2;          // well-formed frames that start after COMMIT reads 0
  localparam int TAIL_FRAMES = 4;          // one-beat frames at the end
  localparam int LISTED_FAULTS = 4;

  // LIMITS
  localparam real DRIVE_NS = 1.0;          // inputs change this long after the sampling edge
  localparam real RESET_NS = 100.0;
  localparam int  BEAT_WAIT = 20000;       // core cycles
  localparam int  STALL_CYCLES = 1024;     // pix_ready low this long counts as stopped
  localparam int  QUIET_CYCLES = 2048;
  localparam int  DRAIN_WAIT = 200000;
  localparam int  READY_WAIT = 4000;
  localparam int  COMMIT_POLLS = 100;
  localparam int  SETTLE_REG = 32;         // clk_reg cycles for the counter copies
  localparam int  FRAME_LIMIT = 4000;
  localparam real WATCHDOG_NS = 5.0e6;

  // CLOCKS
  real  period_ns;
  logic clk_core;
  logic clk_reg;

  // Each core edge is placed from its own index, so the period keeps its average at 1 ps resolution.
  initial begin
    string  text;
    longint edges;
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk_core = 1'b0;
    edges = 0;
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      clk_core = !clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #4.3;
    forever begin
      #10.0;
      clk_reg = !clk_reg;
    end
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
    $display("FRAME SET FAIL: %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "frame set bench");
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop("time-out");
  end

  // RECORDS
  typedef struct {
    bit      one_beat;
    realtime first_at;
    realtime last_at;
  } frame_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    realtime     at;
  } word_t;

  frame_t  frames [$];
  word_t   words [$];
  bit      collecting;
  bit      commit_done;
  bit      well_formed_started;
  realtime well_formed_at;
  realtime commit_at;          // edge that raised reg_ack of the COMMIT write
  realtime settled_at;         // edge that raised reg_ack of the first read of COMMIT as 0
  int      module_value;

  // Every row is a single run, because no gradient exceeds GRADIENT 255. A run of 4 pixels falls in bin 1 at MODULE
  // 4 and 8. A run of 32 pixels is out at MODULE 4 and in bin 4 at MODULE 8, so at MODULE 4 a well-formed frame sends
  // nothing under either set.
  function automatic bit sends_under_old(input frame_t frame);
    return frame.one_beat || module_value == 8;
  endfunction

  function automatic logic [63:0] expected_word(input int index);
    logic [63:0] word;
    word = '0;
    word[29:28] = 2'd1;
`ifdef RPE_REV_B
    word[31:30] = 2'd3;        // no votes
`endif
    word[47:32] = 16'd1;
    word[55:48] = 8'd1;
    word[59:56] = 4'(index);
    return word;
  endfunction

  function automatic string kind_text(input frame_t frame);
    return frame.one_beat ? "one-beat" : "well-formed";
  endfunction

  // PROPOSAL SINK
  logic [64:0] held_word;
  bit          held;

  initial begin
    collecting = 1'b0;
    held = 1'b0;
  end

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      held = 1'b0;
    end else begin
      if (held && (!prop_tvalid || {prop_tlast, prop_tdata} !== held_word))
        stop("prop_tvalid fell or the word changed before it was taken");
      held = prop_tvalid && !prop_tready;
      held_word = {prop_tlast, prop_tdata};
      if (collecting && prop_tvalid && prop_tready)
        words.push_back('{data: prop_tdata, last: prop_tlast, at: $realtime + period_ns / 2.0});
    end
  end

  // REGISTER PORT
  realtime ack_at;

  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    int cycles;
    @(posedge clk_reg);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    for (cycles = 0; cycles == 0 || !reg_ack; cycles++) begin
      if (cycles == 4)
        stop($sformatf("no reg_ack for address %02h", addr));
      @(posedge clk_reg);
      ack_at = $realtime;
      #(DRIVE_NS);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'd0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_transfer(1'b0, addr, 32'd0, data);
  endtask

  task automatic wait_commit(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      if (polls == COMMIT_POLLS)
        stop($sformatf("%s: COMMIT still reads 1 after %0d reads", what, polls));
      reg_read(ADDR_COMMIT, value);
      polls++;
    end while (value[0]);
  endtask

  task automatic commit_density();
    reg_write(ADDR_COMMIT, 32'd1);
    commit_at = ack_at;
    wait_commit("commit of DENSITY 1000");
    settled_at = ack_at;
    commit_done = 1'b1;
  endtask

  // PIXEL SOURCE
  // Called DRIVE_NS after a core edge. Returns at the same phase after the beat is taken, or after limit cycles with
  // the beat still offered.
  task automatic send_beat(input logic [31:0] data, input bit sof, input bit eol, input int limit, output bit taken,
                           output realtime at);
    bit ready_seen;
    int cycles;
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    taken = 1'b0;
    for (cycles = 0; !taken && cycles < limit; cycles++) begin
      @(negedge clk_core);
      ready_seen = pix_ready;
      @(posedge clk_core);
      at = $realtime;
      taken = ready_seen;
      #(DRIVE_NS);
    end
  endtask

  task automatic end_stream();
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_data = 32'd0;
  endtask

  task automatic send_one_beat_frame();
    bit      taken;
    realtime at;
    send_beat(32'hE0_30_E0_30, 1'b1, 1'b1, BEAT_WAIT, taken, at);
    if (!taken)
      stop($sformatf("frame %0d: its beat was not taken in %0d cycles", frames.size(), BEAT_WAIT));
    frames.push_back('{one_beat: 1'b1, first_at: at, last_at: at});
  endtask

  task automatic send_well_formed_frame();
    bit      taken;
    realtime at;
    int      index;
    index = frames.size();
    for (int beat = 0; beat < 8; beat++) begin
      send_beat(beat % 2 == 0 ? 32'h30_30_E0_E0 : 32'hE0_E0_30_30, beat == 0, beat == 7, BEAT_WAIT, taken, at);
      if (!taken)
        stop($sformatf("frame %0d: beat %0d was not taken in %0d cycles", index, beat, BEAT_WAIT));
      if (beat == 0) begin
        frames.push_back('{one_beat: 1'b0, first_at: at, last_at: at});
        if (!well_formed_started)
          well_formed_at = at;
        well_formed_started = 1'b1;
      end
    end
    frames[index].last_at = at;
  endtask

  // RESETS AND SET
  task automatic reset_both();
    int cycles;
    @(posedge clk_reg);
    #3.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #(DRIVE_NS);
    for (cycles = 0; !pix_ready; cycles++) begin
      if (cycles == READY_WAIT)
        stop("pix_ready did not rise after the resets");
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  task automatic begin_run(input bit ready);
    frames.delete();
    words.delete();
    commit_done = 1'b0;
    well_formed_started = 1'b0;
    prop_tready = ready;
    reset_both();
    collecting = 1'b1;
    reg_write(ADDR_WIDTH, 32'd0);
    reg_write(ADDR_HEIGHT, 32'd0);
    reg_write(ADDR_GRADIENT, 32'd255);
    reg_write(ADDR_MIN_RUN, 32'd4);
    reg_write(ADDR_MODULE, 32'(module_value));
    reg_write(ADDR_DENSITY, 32'(OLD_DENSITY));
    reg_write(ADDR_CORNER, 32'd255);
    reg_write(ADDR_NOISE, 32'd255);
    reg_write(ADDR_COMMIT, 32'd1);
    wait_commit("commit of DENSITY 1");
    reg_write(ADDR_DENSITY, 32'(NEW_DENSITY));
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  // The counters are read while the sink still collects, so a late word shows.
  logic [31:0] counters [4];

  task automatic finish_run(output string fault);
    int quiet;
    int cycles;
    int taken;
    quiet = 0;
    for (cycles = 0; quiet < QUIET_CYCLES; cycles++) begin
      if (cycles == DRAIN_WAIT)
        stop($sformatf("proposals still leave %0d cycles after the stream", DRAIN_WAIT));
      @(posedge clk_core);
      quiet = prop_tvalid ? 0 : quiet + 1;
    end
    taken = words.size();
    repeat (SETTLE_REG)
      @(posedge clk_reg);
    reg_read(ADDR_FRAMES, counters[0]);
    reg_read(ADDR_ERRORS, counters[1]);
    reg_read(ADDR_PROPOSALS, counters[2]);
    reg_read(ADDR_EVENTS, counters[3]);
    collecting = 1'b0;
    fault = words.size() != taken ? $sformatf("a proposal came more than %0d quiet cycles after the stream",
                                              QUIET_CYCLES) : "";
  endtask

  // JUDGEMENT
  // A frame whose first beat was taken before the edge of the write's reg_ack must run on DENSITY 1, and one whose
  // first beat was taken after COMMIT read 0 on DENSITY 1000. Frames between may run on either, in order.
  int in_flight;

  task automatic judge(input string name, inout string fault);
    int      got [$];
    int      next;
    int      one_beat_frames;
    int      first_new;
    int      last_old;
    string   note;

    // proposals to frames, in order, by frame number
    next = 0;
    for (int index = 0; index < frames.size(); index++) begin
      got.push_back(-1);
      if (next < words.size() && words[next].data[59:56] == 4'(index) && words[next].at > frames[index].last_at) begin
        got[index] = next;
        next++;
      end
    end
    if (next < words.size() && fault == "")
      fault = $sformatf("proposal %016h taken at %0.3f ns belongs to no frame", words[next].data, words[next].at);

    one_beat_frames = 0;
    first_new = -1;
    last_old = -1;
    in_flight = 0;
    for (int index = 0; index < frames.size(); index++) begin
      frame_t  frame;
      bit      visible;
      bit      on_new;
      string   rule;
      frame = frames[index];
      visible = sends_under_old(frame);
      on_new = got[index] < 0;
      one_beat_frames += frame.one_beat;
      rule = frame.first_at < commit_at ? "DENSITY 1" : frame.first_at > settled_at ? "DENSITY 1000" : "either";
      note = !visible ? (on_new ? "no proposal under either set" : "a proposal") :
             on_new ? "ran on DENSITY 1000" : "ran on DENSITY 1";
      $display("  frame %0d %s, first beat %0.3f ns, last beat %0.3f ns, must run on %s: %s%s", index,
               kind_text(frame), frame.first_at, frame.last_at, rule, note,
               got[index] >= 0 ? $sformatf(", word %016h at %0.3f ns", words[got[index]].data,
                                           words[got[index]].at) : "");
      if (fault != "")
        continue;

      if (got[index] >= 0 && {words[got[index]].last, words[got[index]].data} !== {1'b1, expected_word(index)})
        fault = $sformatf("frame %0d sent %016h%s, expected %016h with prop_tlast", index, words[got[index]].data,
                          words[got[index]].last ? " with prop_tlast" : "", expected_word(index));
      else if (!visible && !on_new)
        fault = $sformatf("frame %0d (%s, first beat at %0.3f ns) sent a proposal, which neither set gives", index,
                          kind_text(frame), frame.first_at);
      else if (visible && on_new && frame.first_at < commit_at)
        fault = $sformatf("frame %0d (%s, first beat at %0.3f ns, %0.3f ns before the COMMIT write's reg_ack at %0.3f ns) ran on DENSITY 1000",
                          index, kind_text(frame), frame.first_at, commit_at - frame.first_at, commit_at);
      else if (visible && !on_new && frame.first_at > settled_at)
        fault = $sformatf("frame %0d (%s, first beat at %0.3f ns, after COMMIT read 0 at %0.3f ns) ran on DENSITY 1",
                          index, kind_text(frame), frame.first_at, settled_at);
      else if (visible && !on_new && first_new >= 0)
        fault = $sformatf("frame %0d (%s, first beat at %0.3f ns) ran on DENSITY 1 after frame %0d (first beat at %0.3f ns) ran on DENSITY 1000",
                          index, kind_text(frame), frame.first_at, first_new, frames[first_new].first_at);

      if (visible && on_new && first_new < 0)
        first_new = index;
      if (visible && !on_new) begin
        last_old = index;
        if (frame.first_at < commit_at && words[got[index]].at > commit_at)
          in_flight++;
      end
    end

    if (fault == "" && (counters[0][15:0] != 16'(frames.size()) || counters[1] != {16'(one_beat_frames), 16'd0} ||
                        counters[2][15:0] != 16'(words.size()) || counters[3][2:0] != 3'b101))
      fault = $sformatf("FRAMES %0d, sof errors %0d, eol errors %0d, PROPOSALS %0d, EVENTS %03b, expected %0d, 0, %0d, %0d, 101",
                        counters[0][15:0], counters[1][15:0], counters[1][31:16], counters[2][15:0], counters[3][2:0],
                        frames.size(), one_beat_frames, words.size());

    $display("%s: COMMIT write acknowledged at %0.3f ns, read 0 at %0.3f ns; %0d frames, %0d proposals, last frame on DENSITY 1 %0d, first on DENSITY 1000 %0d, %0d frames on DENSITY 1 sent after the write: %s",
             name, commit_at, settled_at, frames.size(), words.size(), last_old, first_new, in_flight,
             fault == "" ? "pass" : fault);
  endtask

  // CASE 1
  // One-beat frames fill the input stage, and the write follows the first beat of the first well-formed frame by
  // offset core cycles.
  task automatic late_commit(input int lead, input int offset, output string fault);
    int late;
    begin_run(1'b1);
    fork
      begin
        repeat (lead)
          send_one_beat_frame();
        late = 0;
        while (late < LATE_FRAMES) begin
          send_well_formed_frame();
          if (commit_done && frames[frames.size() - 1].first_at > settled_at)
            late++;
          if (frames.size() > FRAME_LIMIT)
            stop("COMMIT did not read 0 while the well-formed frames ran");
        end
        repeat (TAIL_FRAMES)
          send_one_beat_frame();
        end_stream();
      end
      begin
        wait (well_formed_started);
        repeat (offset)
          @(posedge clk_core);
        commit_density();
      end
    join
    finish_run(fault);
    judge($sformatf("case 1, %0d one-beat frames, MODULE %0d, offset %0d (reg_ack %0.3f ns after the first well-formed beat)",
                    lead, module_value, offset, commit_at - well_formed_at), fault);
  endtask

  // CASE 2
  // With prop_tready low the proposal FIFO fills and the stream stops. The beat still offered is withdrawn, so every
  // frame taken so far started before the commit.
  int stopped_frames;

  task automatic stopped_commit(output string fault);
    bit      taken;
    realtime at;
    begin_run(1'b0);
    do begin
      send_beat(32'hE0_30_E0_30, 1'b1, 1'b1, STALL_CYCLES, taken, at);
      if (taken)
        frames.push_back('{one_beat: 1'b1, first_at: at, last_at: at});
      if (frames.size() > FRAME_LIMIT)
        stop("pix_ready did not stop with prop_tready low");
    end while (taken);
    end_stream();
    stopped_frames = frames.size();
    commit_density();
    @(posedge clk_core);
    #(DRIVE_NS);
    prop_tready = 1'b1;
    repeat (TAIL_FRAMES)
      send_one_beat_frame();
    end_stream();
    finish_run(fault);
    $display("case 2: %0d frames taken before pix_ready stopped", stopped_frames);
    judge("case 2", fault);
  endtask

  // RUNS
  string faults;
  int    runs;
  int    failed;

  task automatic tally(input string name, input string fault);
    runs++;
    if (fault == "")
      return;
    failed++;
    if (failed <= LISTED_FAULTS)
      faults = {faults, failed == 1 ? "" : "; ", name, ": ", fault};
  endtask

  initial begin
    string fault;
    int    flight_runs;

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
    faults = "";
    runs = 0;
    failed = 0;
    flight_runs = 0;

    for (int lead = 0; lead < LEAD_COUNT; lead++)
      for (int offset = 0; offset < OFFSET_COUNT; offset++)
        for (int module_index = 0; module_index < 2; module_index++) begin
          module_value = module_index == 0 ? 4 : 8;
          late_commit(LEADS[lead], OFFSETS[offset], fault);
          flight_runs += in_flight > 0;
          tally($sformatf("case 1, %0d one-beat frames, MODULE %0d, offset %0d", LEADS[lead], module_value,
                          OFFSETS[offset]), fault);
        end

    module_value = 4;
    stopped_commit(fault);
    tally("case 2", fault);

    // The scene must hold frames that were taken before the write and still sent after it.
    if (flight_runs == 0) begin
      failed++;
      faults = {faults, failed == 1 ? "" : "; ", "case 1: no run had a frame on DENSITY 1 that was sent after the write"};
    end

    if (failed != 0) begin
      $display("FRAME SET FAIL: %0d of %0d runs at %0.3f ns: %s%s", failed, runs, period_ns, faults,
               failed > LISTED_FAULTS ? $sformatf("; %0d more in the log", failed - LISTED_FAULTS) : "");
      $fatal(1, "frame set bench");
    end
    $display("FRAME SET PASS: %0d runs at %0.3f ns, case 1 with %0d to %0d one-beat frames and offsets of %0d to %0d core cycles at MODULE 4 and 8 (%0d of %0d runs with frames in flight at the write), case 2 with %0d frames taken before the stop",
             runs, period_ns, LEADS[0], LEADS[LEAD_COUNT - 1], OFFSETS[0], OFFSETS[OFFSET_COUNT - 1], flight_runs,
             runs - 1, stopped_frames);
    $finish;
  end

endmodule
