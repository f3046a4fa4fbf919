`timescale 1ns/1ps

// STREAM PROTOCOL CHECKS
module rpe_tb_stream_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        armed,
  input logic        pix_ready,
  input logic        prop_tvalid,
  input logic        prop_tready,
  input logic [63:0] prop_tdata,
  input logic        prop_tlast
);

  logic        reset_before;
  logic        offered;                   // valid and not taken at the last edge
  logic [63:0] offered_data;
  logic        offered_last;

  initial begin
    reset_before = 1'b0;
    offered = 1'b0;
    offered_data = '0;
    offered_last = 1'b0;
  end

  task automatic stream_fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $error("stream check");
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (armed) begin
      if (!rst_core_n && !reset_before) begin
        if (pix_ready)
          stream_fail("pix_ready high in core reset");
        if (prop_tvalid)
          stream_fail("prop_tvalid high in core reset");
      end

      if (offered && rst_core_n && reset_before) begin
        if (!prop_tvalid)
          stream_fail($sformatf("proposal %016h withdrawn before it was taken", offered_data));
        else if (prop_tdata !== offered_data || prop_tlast !== offered_last)
          stream_fail($sformatf("proposal changed while waiting: %016h/%0d became %016h/%0d",
                                offered_data, offered_last, prop_tdata, prop_tlast));
      end
    end

    offered <= rst_core_n && prop_tvalid && !prop_tready;
    offered_data <= prop_tdata;
    offered_last <= prop_tlast;
    reset_before <= rst_core_n;
  end

endmodule

// REGISTER PORT PROTOCOL CHECKS
module rpe_tb_reg_check (
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic        scan_mode,
  input logic        armed,
  input logic        reg_req,
  input logic        reg_we,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        reg_irq
);

  int   edges_since_release;
  logic ack_due;                          // a transfer started at the last edge
  logic ack_write;
  logic reset_whole_cycle;

  initial begin
    edges_since_release = 0;
    ack_due = 1'b0;
    ack_write = 1'b0;
    reset_whole_cycle = 1'b0;
  end

  task automatic port_fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime);
    $error("register port check");
    $finish;
  endtask

  // An asynchronous reset clears an answer that was due.
  always @(negedge rst_reg_n) begin
    ack_due = 1'b0;
    edges_since_release = 0;
  end

  always @(posedge clk_reg) begin
    logic active;

    if (armed) begin
      if (reg_ack && !ack_due)
        port_fail("reg_ack without a transfer");
      if (!reg_ack && ack_due)
        port_fail("no reg_ack in the cycle after the transfer started");
      if (!reg_ack && reg_rdata != 32'd0)
        port_fail($sformatf("reg_rdata %08h outside reg_ack", reg_rdata));
      if (reg_ack && ack_write && reg_rdata != 32'd0)
        port_fail($sformatf("reg_rdata %08h with the reg_ack of a write", reg_rdata));
      if (reset_whole_cycle && !rst_reg_n && reg_irq)
        port_fail("reg_irq high in register reset");
    end

    // The domain leaves reset on the second edge after the release and acts from the third.
    // In scan_mode the port drives the reset with no synchronizer.
    if (rst_reg_n && edges_since_release < 3)
      edges_since_release = edges_since_release + 1;
    active = rst_reg_n && (edges_since_release >= 3 || scan_mode);
    ack_due = active && reg_req && !reg_ack;
    ack_write = reg_we;
    reset_whole_cycle = !rst_reg_n;
  end

endmodule

// TOP
module ikebana_rpe_tb;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_PROPS = 1 << 14;
  localparam int MAX_STEPS = 4096;
  localparam int MAX_CASES = 32;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_COMMIT = 8'h01;
  localparam logic [7:0] A_WIDTH = 8'h02;
  localparam logic [7:0] A_HEIGHT = 8'h03;
  localparam logic [7:0] A_GRADIENT = 8'h04;
  localparam logic [7:0] A_MIN_RUN = 8'h05;
  localparam logic [7:0] A_MODULE = 8'h06;
  localparam logic [7:0] A_DENSITY = 8'h07;
  localparam logic [7:0] A_CORNER = 8'h08;
  localparam logic [7:0] A_NOISE = 8'h09;
  localparam logic [7:0] A_STATUS = 8'h10;
  localparam logic [7:0] A_EVENTS = 8'h11;
  localparam logic [7:0] A_IRQ_ENABLE = 8'h12;
  localparam logic [7:0] A_FRAMES = 8'h13;
  localparam logic [7:0] A_ERRORS = 8'h14;
  localparam logic [7:0] A_PROPOSALS = 8'h15;

  // Revision B checks its own expectations, which differ from A's in the orientation alone.
`ifdef RPE_REV_B
  localparam logic [31:0] ID_VALUE = 32'h52504542;
  localparam string EXPECT_FILE = ".revb.expect.hex";
  localparam string ALT_EXPECT_FILE = ".revb.alt.expect.hex";
`else
  localparam logic [31:0] ID_VALUE = 32'h52504541;
  localparam string EXPECT_FILE = ".expect.hex";
  localparam string ALT_EXPECT_FILE = ".alt.expect.hex";
`endif

  real min_reset_ns;                      // the specification's minimum, +reset_ns for diagnosis
  localparam real DRIVE_NS = 1.0;         // inputs change this long after the sampling edge
  localparam int  NO_STEPS = 1 << 30;     // step_from that skips every configuration step

  // CLOCKS AND PORTS
  real   period_ns;
  logic  clk_core;
  logic  clk_reg;
  logic  rst_core_n;
  logic  rst_reg_n;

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
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic armed;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rpe_tb_stream_check stream_check (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .armed       (armed),
    .pix_ready   (pix_ready),
    .prop_tvalid (prop_tvalid),
    .prop_tready (prop_tready),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast)
  );

  rpe_tb_reg_check reg_check (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .scan_mode (scan_mode),
    .armed     (armed),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq)
  );

  // Both clocks are built from absolute edge times so that the core period keeps its
  // average exactly at 1 ps resolution.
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
    forever begin
      #10.0 clk_reg = ~clk_reg;
    end
  end

  longint cycle;                          // clk_core edges
  longint reg_cycle;                      // clk_reg edges

  initial begin
    cycle = 0;
    reg_cycle = 0;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // VERDICT
  string test_name;
  string case_dir;
  int    seed;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0.1f ns, core cycle %0d)", test_name, reason, $realtime, cycle);
    $error("bench failure");
    $finish;
  endtask

  // CASE DATA
  logic [39:0] beat_mem [MAX_BEATS];
  logic [67:0] expect_mem [MAX_PROPS];
  logic [67:0] alt_mem [MAX_PROPS];
  logic [31:0] batch_mem [MAX_PROPS];
  logic [31:0] alt_batch_mem [MAX_PROPS];
  logic [63:0] step_mem [MAX_STEPS];
  logic [31:0] info_mem [8];
  logic [31:0] counts_mem [8];            // frames ended, sof errors, eol errors, proposals
  bit          has_counts;
  logic [63:0] alt_step_mem [MAX_STEPS];
  int          n_alt_steps;
  longint      beat_cycle [MAX_BEATS];

  string case_names [MAX_CASES];
  int    case_count;
  string case_name;
  int    n_beats;
  int    n_props;
  int    n_batches;
  int    n_steps;
  int    case_flags;
  bit    has_alt;
  int    n_alt;
  int    n_alt_batches;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic find_cases(input string run);
    string base;
    case_count = 0;
    for (int n = 0; n < 64 && case_count < MAX_CASES; n++) begin
      base = $sformatf("%s/%s_%0d", case_dir, run, n);
      if (file_exists({base, ".info.hex"})) begin
        case_names[case_count] = base;
        case_count++;
      end
    end
    if (case_count == 0)
      fail($sformatf("no cases %s/%s_N.info.hex", case_dir, run));
  endtask

  task automatic need_file(input string path);
    if (!file_exists(path))
      fail($sformatf("missing case file %s", path));
  endtask

  task automatic load_case(input string base);
    string note;
    case_name = base;
    for (int i = 0; i < 8; i++)
      info_mem[i] = '1;
    need_file({base, ".info.hex"});
    $readmemh({base, ".info.hex"}, info_mem);
    for (int i = 0; i < 5; i++)
      if (info_mem[i] === '1)
        fail($sformatf("%s.info.hex holds fewer than five words", base));
    n_beats = int'(info_mem[0]);
    n_props = int'(info_mem[1]);
    n_batches = int'(info_mem[2]);
    n_steps = int'(info_mem[3]);
    case_flags = int'(info_mem[4]);
    has_alt = case_flags[1];
    if (n_beats > MAX_BEATS || n_props > MAX_PROPS || n_batches > MAX_PROPS || n_steps > MAX_STEPS)
      fail($sformatf("%s is larger than the bench holds", base));

    for (int i = 0; i < n_beats; i++)
      beat_mem[i] = '1;
    if (n_beats > 0) begin
      need_file({base, ".beats.hex"});
      $readmemh({base, ".beats.hex"}, beat_mem, 0, n_beats - 1);
    end
    for (int i = 0; i < n_beats; i++)
      if (beat_mem[i][39:34] != 6'd0)
        fail($sformatf("%s.beats.hex line %0d is unset or out of range", base, i + 1));

    for (int i = 0; i < MAX_PROPS; i++) begin
      expect_mem[i] = '1;
      alt_mem[i] = '1;
      batch_mem[i] = '1;
      alt_batch_mem[i] = '1;
    end
    if (n_props > 0) begin
      need_file({base, EXPECT_FILE});
      $readmemh({base, EXPECT_FILE}, expect_mem, 0, n_props - 1);
    end
    if (n_batches > 0) begin
      need_file({base, ".batches.hex"});
      $readmemh({base, ".batches.hex"}, batch_mem, 0, n_batches - 1);
    end
    for (int i = 0; i < n_props; i++)
      if (expect_mem[i][67:65] != 3'd0)
        fail($sformatf("%s%s line %0d is unset or out of range", base, EXPECT_FILE, i + 1));

    n_alt = 0;
    n_alt_batches = 0;
    if (has_alt) begin
      // The alternative files carry no count, so the unset lines mark their end.
      need_file({base, ALT_EXPECT_FILE});
      $readmemh({base, ALT_EXPECT_FILE}, alt_mem);
      if (file_exists({base, ".alt.batches.hex"}))
        $readmemh({base, ".alt.batches.hex"}, alt_batch_mem);
      while (n_alt < MAX_PROPS && alt_mem[n_alt][67:65] == 3'd0)
        n_alt++;
      while (n_alt_batches < MAX_PROPS && alt_batch_mem[n_alt_batches] !== '1)
        n_alt_batches++;
    end

    has_counts = file_exists({base, ".counts.hex"});
    for (int i = 0; i < 8; i++)
      counts_mem[i] = '1;
    if (has_counts)
      $readmemh({base, ".counts.hex"}, counts_mem);

    n_alt_steps = 0;
    for (int i = 0; i < MAX_STEPS; i++)
      alt_step_mem[i] = '1;
    if (has_alt && file_exists({base, ".alt.config.hex"})) begin
      $readmemh({base, ".alt.config.hex"}, alt_step_mem);
      while (n_alt_steps < MAX_STEPS && alt_step_mem[n_alt_steps] !== '1)
        n_alt_steps++;
    end

    for (int i = 0; i < MAX_STEPS; i++)
      step_mem[i] = '1;
    if (n_steps > 0) begin
      need_file({base, ".config.hex"});
      $readmemh({base, ".config.hex"}, step_mem, 0, n_steps - 1);
    end
    for (int i = 0; i < n_steps; i++) begin
      if (step_mem[i][39:32] != 8'd0)
        fail($sformatf("%s.config.hex line %0d is unset or out of range", base, i + 1));
      if (i > 0 && step_mem[i][63:48] < step_mem[i - 1][63:48])
        fail($sformatf("%s.config.hex is not in beat order", base));
    end
    note = "";
    if (has_alt)
      note = $sformatf(", alternative with %0d proposals", n_alt);
    $display("case %s: %0d beats, %0d proposals, %0d batches, %0d steps, flags %0h%s",
             base, n_beats, n_props, n_batches, n_steps, case_flags, note);
  endtask

  function automatic int step_beat(input int i);
    return int'(step_mem[i][63:48]);
  endfunction

  // REGISTER MIRROR
  logic [31:0] mirror [256];              // what each address should read back
  logic [31:0] committed [256];           // set held for the next frame

  function automatic logic [31:0] stored_value(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      A_WIDTH:      return {25'd0, data[6:0]};
      A_HEIGHT:     return {20'd0, data[11:0]};
      A_GRADIENT:   return {24'd0, data[7:0]};
      A_MIN_RUN:    return (data[3:0] < 4'd4) ? 32'd4 : {28'd0, data[3:0]};
      A_MODULE:     return (data[7:0] < 8'd4) ? 32'd4 : {24'd0, data[7:0]};
      A_DENSITY:    return {22'd0, data[9:0]};
      A_CORNER:     return {24'd0, data[7:0]};
      A_NOISE:      return {24'd0, data[7:0]};
      A_IRQ_ENABLE: return {29'd0, data[2:0]};
      default:      return 32'd0;
    endcase
  endfunction

  function automatic bit is_config(input logic [7:0] addr);
    return addr >= A_WIDTH && addr <= A_NOISE;
  endfunction

  task automatic mirror_reset();
    for (int a = 0; a < 256; a++)
      mirror[a] = 32'd0;
    mirror[A_ID] = ID_VALUE;
    mirror[A_WIDTH] = 32'd127;
    mirror[A_HEIGHT] = 32'd4095;
    mirror[A_GRADIENT] = 32'd32;
    mirror[A_MIN_RUN] = 32'd4;
    mirror[A_MODULE] = 32'd8;
    mirror[A_DENSITY] = 32'd24;
    mirror[A_CORNER] = 32'd16;
    mirror[A_NOISE] = 32'd32;
  endtask

  task automatic commit_mirror();
    for (int a = 0; a < 256; a++)
      committed[a] = mirror[a];
  endtask

  // REGISTER PORT DRIVER
  bit reg_lock;
  bit reg_abort_on_reset;

  initial begin
    reg_lock = 1'b0;
    reg_abort_on_reset = 1'b1;
  end

  task automatic reg_acquire();
    while (reg_lock)
      @(posedge clk_reg);
    reg_lock = 1'b1;
    @(posedge clk_reg);
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
  endtask

  // Call right after a clk_reg edge. With hold set the request stays high, so the next
  // transfer starts in the cycle after reg_ack.
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done, input bit hold);
    int waited;
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = write ? data : 32'd0;
    rdata = 32'd0;
    done = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n && reg_abort_on_reset)
        break;
      if (waited >= 2 && reg_ack) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      if (waited > 12 && rst_reg_n)
        fail($sformatf("no reg_ack for address %02h", addr));
    end
    if (done && write) begin
      if (addr != A_COMMIT && addr != A_EVENTS)
        if (is_config(addr) || addr == A_IRQ_ENABLE)
          mirror[addr] = stored_value(addr, data);
    end
    if (!hold || !done) begin
      #(DRIVE_NS);
      reg_idle();
      @(posedge clk_reg);
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_acquire();
    reg_transfer(1'b1, addr, data, unused, done, 1'b0);
    reg_release();
    if (!done)
      fail($sformatf("write of %08h to %02h lost to a reset", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit done;
    reg_acquire();
    reg_transfer(1'b0, addr, 32'd0, data, done, 1'b0);
    reg_release();
    if (!done)
      fail($sformatf("read of %02h lost to a reset", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic poll_commit();
    logic [31:0] data;
    for (int n = 0; n < 4000; n++) begin
      reg_read(A_COMMIT, data);
      if (data[0] == 1'b0)
        return;
    end
    fail("COMMIT still reads 1 after 4000 reads");
  endtask

  task automatic commit();
    reg_write(A_COMMIT, 32'd1);
    commit_mirror();
    poll_commit();
  endtask

  task automatic apply_step(input int i);
    logic [7:0]  addr;
    logic [31:0] data;
    addr = step_mem[i][47:40];
    data = step_mem[i][31:0];
    if (i == hit_step) begin
      hit_commit();
    end else if (addr == A_COMMIT && data[0]) begin
      commit();
    end else begin
      reg_write(addr, data);
      if (addr == A_EVENTS)
        events_cleared(data[2:0]);
    end
  endtask

  // RESETS
  // Reset edges are placed 3 ns after a clk_reg edge, away from the register port's samples.
  task automatic reset_assert(input bit core, input bit regs);
    @(posedge clk_reg);
    #3.0;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_started();
    end
    if (regs) begin
      rst_reg_n = 1'b0;
      reg_reset_started();
    end
  endtask

  task automatic reset_release(input bit core, input bit regs);
    if (core) begin
      rst_core_n = 1'b1;
      bg_grace_until = reg_cycle + 40;
    end
    if (regs)
      rst_reg_n = 1'b1;
  endtask

  task automatic reset_pulse(input bit core, input bit regs, input real length_ns);
    reset_assert(core, regs);
    #(length_ns);
    reset_release(core, regs);
  endtask

  // Waits past the third clk_reg edge after a release, when the port answers again.
  task automatic wait_reg_domain();
    repeat (4)
      @(posedge clk_reg);
  endtask

  // FRAME TRACKER
  bit     frame_open;
  int     track_column;
  int     track_row;
  int     track_row_beats;
  int     track_height;
  int     frames_ended;
  int     sof_errors;
  int     eol_errors;
  bit     [2:0] events_expected;          // set since the last clear
  longint event_cycle [3];                // last event of each kind
  longint row_first_cycle;
  bit     row_disturbed;
  longint worst_row_cycles;
  int     rows_measured;
  bit     bench_paused;

  task automatic tracker_begin();
    frame_open = 1'b0;
    track_column = 0;
    track_row = 0;
    track_row_beats = 0;
    track_height = 0;
    frames_ended = 0;
    sof_errors = 0;
    eol_errors = 0;
    events_expected = 3'b000;
    for (int k = 0; k < 3; k++)
      event_cycle[k] = -1000000;
    row_disturbed = 1'b1;
  endtask

  // After a core reset the counters start again, the register side keeps its events.
  task automatic tracker_restart();
    bit [2:0] kept;
    longint   kept_cycle [3];
    kept = events_expected;
    for (int k = 0; k < 3; k++)
      kept_cycle[k] = event_cycle[k];
    tracker_begin();
    events_expected = kept;
    for (int k = 0; k < 3; k++)
      event_cycle[k] = kept_cycle[k];
  endtask

  task automatic note_event(input int kind);
    events_expected[kind] = 1'b1;
    event_cycle[kind] = cycle;
  endtask

  task automatic events_cleared(input logic [2:0] bits);
    events_expected = events_expected & ~bits;
  endtask

  task automatic end_frame();
    frames_ended++;
    frame_open = 1'b0;
    note_event(0);
  endtask

  task automatic track_beat(input logic sof, input logic eol);
    bit last;
    if (frame_open && sof) begin
      sof_errors++;
      note_event(1);
      end_frame();
    end
    if (!frame_open) begin
      if (!sof)
        return;
      frame_open = 1'b1;
      track_row_beats = (int'(committed[A_WIDTH][6:0]) + 1) * 8;
      track_height = int'(committed[A_HEIGHT][11:0]) + 1;
      track_column = 0;
      track_row = 0;
      row_disturbed = 1'b1;
    end
    if (track_column == 0) begin
      row_first_cycle = cycle;
      row_disturbed = 1'b0;
    end else begin
      row_disturbed |= bench_paused;
    end

    last = track_column == track_row_beats - 1;
    if (!eol && !last) begin
      track_column++;
      return;
    end
    if (eol && last) begin
      if (!row_disturbed) begin
        rows_measured++;
        if (cycle - row_first_cycle + 1 > worst_row_cycles)
          worst_row_cycles = cycle - row_first_cycle + 1;
      end
      track_column = 0;
      track_row++;
      if (track_row == track_height)
        end_frame();
      return;
    end
    eol_errors++;
    note_event(2);
    end_frame();
    track_column = 0;
  endtask

  // PIXEL DRIVER
  int  idle_percent;                      // chance of a gap before a beat
  int  idle_max;
  bit  stream_abort;
  bit  stream_busy;
  int  beats_accepted;
  longint stuck_limit;

  initial begin
    idle_percent = 0;
    idle_max = 1;
    stream_abort = 1'b0;
    stream_busy = 1'b0;
    beats_accepted = 0;
    stuck_limit = 2000000;
  end

  task automatic pix_idle();
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
  endtask

  // Sends beats first .. n_beats-1, applying the configuration steps whose beat index is at
  // least step_from before their beat. The loop drives DRIVE_NS after a clk_core edge and
  // samples at the edge.
  task automatic stream_beats(input int first, input int step_from);
    int step;
    int idle;
    longint waited;

    stream_busy = 1'b1;
    step = 0;
    while (step < n_steps && step_beat(step) < step_from)
      step++;
    @(posedge clk_core);
    #(DRIVE_NS);
    for (int i = first; i < n_beats && !stream_abort; i++) begin
      bench_paused = 1'b0;
      while (step < n_steps && step_beat(step) <= i && !stream_abort) begin
        pix_idle();
        bench_paused = 1'b1;
        apply_step(step);
        step++;
        @(posedge clk_core);
        #(DRIVE_NS);
      end
      if (idle_percent > 0 && int'($urandom % 100) < idle_percent) begin
        idle = 1 + int'($urandom % idle_max);
        if ($urandom % 64 == 0)
          idle += 100 + int'($urandom % 400);
        bench_paused = 1'b1;
        pix_idle();
        repeat (idle)
          @(posedge clk_core);
        #(DRIVE_NS);
      end
      if (stream_abort)
        break;

      pix_valid = 1'b1;
      pix_data = beat_mem[i][31:0];
      pix_sof = beat_mem[i][32];
      pix_eol = beat_mem[i][33];
      waited = 0;
      forever begin
        @(posedge clk_core);
        if (stream_abort)
          break;
        if (pix_ready)
          break;
        waited++;
        if (waited > stuck_limit)
          fail($sformatf("%s: beat %0d not taken for %0d cycles", case_name, i, waited));
      end
      if (stream_abort)
        break;
      beat_cycle[i] = cycle;
      beats_accepted = i + 1;
      track_beat(beat_mem[i][32], beat_mem[i][33]);
      #(DRIVE_NS);
    end
    pix_idle();
    while (step < n_steps && !stream_abort) begin
      apply_step(step);
      step++;
    end
    stream_busy = 1'b0;
  endtask

  // A beat built by the bench, for frames whose outcome needs no case files.
  task automatic send_beat(input logic [31:0] data, input logic sof, input logic eol);
    longint waited;
    @(posedge clk_core);
    #(DRIVE_NS);
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    waited = 0;
    forever begin
      @(posedge clk_core);
      if (pix_ready)
        break;
      waited++;
      if (waited > 100000)
        fail("bench beat not taken");
    end
    track_beat(sof, eol);
    #(DRIVE_NS);
    pix_idle();
  endtask

  // PROPOSAL SINK
  int  ready_mode;                        // 0 always, 1 random with stops, 2 held low
  int  ready_percent;
  int  stop_left;

  initial begin
    ready_mode = 0;
    ready_percent = 60;
    stop_left = 0;
  end

  always @(posedge clk_core) begin
    case (ready_mode)
      1: begin
        if (stop_left > 0) begin
          stop_left <= stop_left - 1;
          prop_tready <= 1'b0;
        end else if ($urandom % 1000 < 3) begin
          stop_left <= 100 + int'($urandom % 1900);
          prop_tready <= 1'b0;
        end else begin
          prop_tready <= int'($urandom % 100) < ready_percent;
        end
      end
      2: prop_tready <= 1'b0;
      default: prop_tready <= 1'b1;
    endcase
  end

  // PROPOSAL MONITOR
  bit     mon_on;
  int     mon_count;
  bit     mon_main_alive;
  bit     mon_alt_alive;
  int     mon_tlasts;
  longint tlast_cycle [MAX_PROPS];
  longint last_take_cycle;
  string  mon_note_main;
  string  mon_note_alt;
  int     proposals_total;                // taken since the last core reset
  logic [3:0] frame_shift = 4'd0;         // frames the core started before the stream

  function automatic logic [64:0] shifted(input logic [64:0] w);
    shifted = w;
    shifted[59:56] = w[59:56] + frame_shift;
  endfunction

  initial begin
    mon_on = 1'b0;
    mon_count = 0;
    mon_main_alive = 1'b0;
    mon_alt_alive = 1'b0;
    mon_tlasts = 0;
    last_take_cycle = 0;
    proposals_total = 0;
  end

  task automatic mon_begin();
    mon_count = 0;
    mon_tlasts = 0;
    mon_main_alive = 1'b1;
    mon_alt_alive = has_alt;
    mon_note_main = "";
    mon_note_alt = "";
    mon_on = 1'b1;
  endtask

  function automatic string kind_text(input bit core);
    string text;
    text = "register";
    if (core)
      text = "core";
    return text;
  endfunction

  function automatic string word_text(input logic [64:0] word);
    return $sformatf("%016h tlast %0d (x0 %0d y0 %0d x1 %0d y1 %0d class %0d orientation %0d score %0d tiles %0d frame %0d)",
                     word[63:0], word[64], word[6:0], word[13:7], word[20:14], word[27:21],
                     word[29:28], word[31:30], word[47:32], word[55:48], word[59:56]);
  endfunction

  always @(posedge clk_core) begin
    logic [64:0] word;
    if (armed && rst_core_n && prop_tvalid && prop_tready) begin
      word = {prop_tlast, prop_tdata};
      proposals_total++;
      last_take_cycle = cycle;
      if (!mon_on)
        fail($sformatf("unexpected proposal %s", word_text(word)));
      if (mon_main_alive) begin
        if (mon_count >= n_props) begin
          mon_main_alive = 1'b0;
          mon_note_main = $sformatf("extra proposal %0d: %s", mon_count, word_text(word));
        end else if (shifted(expect_mem[mon_count][64:0]) != word) begin
          mon_main_alive = 1'b0;
          mon_note_main = $sformatf("proposal %0d: expected %s, seen %s", mon_count,
                                    word_text(shifted(expect_mem[mon_count][64:0])), word_text(word));
        end
      end
      if (mon_alt_alive) begin
        if (mon_count >= n_alt) begin
          mon_alt_alive = 1'b0;
          mon_note_alt = $sformatf("extra proposal %0d: %s", mon_count, word_text(word));
        end else if (shifted(alt_mem[mon_count][64:0]) != word) begin
          mon_alt_alive = 1'b0;
          mon_note_alt = $sformatf("proposal %0d: expected %s, seen %s", mon_count,
                                   word_text(shifted(alt_mem[mon_count][64:0])), word_text(word));
        end
      end
      if (word[64]) begin
        tlast_cycle[mon_tlasts] = cycle;
        mon_tlasts++;
      end
      mon_count++;
      if (!mon_main_alive && !mon_alt_alive) begin
        if (has_alt)
          fail($sformatf("%s: %s; alternative: %s", case_name, mon_note_main, mon_note_alt));
        else
          fail($sformatf("%s: %s", case_name, mon_note_main));
      end
    end
  end

  // Prints the engine's own view when proposals are missing.
  task automatic diagnose();
    logic [31:0] data [6];
    reg_read(A_STATUS, data[0]);
    reg_read(A_EVENTS, data[1]);
    reg_read(A_FRAMES, data[2]);
    reg_read(A_ERRORS, data[3]);
    reg_read(A_PROPOSALS, data[4]);
    $display("engine: STATUS %08h EVENTS %08h FRAMES %0d ERRORS %08h PROPOSALS %0d, pix_ready %0d prop_tvalid %0d",
             data[0], data[1], data[2], data[3], data[4], pix_ready, prop_tvalid);
    $display("bench: %0d beats taken, %0d frames ended, %0d sof and %0d eol errors, %0d proposals taken",
             beats_accepted, frames_ended, sof_errors, eol_errors, proposals_total);
  endtask

  int which_unused;
  int irq_seen;

  // Waits until no proposal is offered for quiet cycles after an expectation is complete.
  task automatic drain(input int quiet);
    int     target;
    int     calm;
    longint start;
    start = cycle;
    forever begin
      target = mon_main_alive ? n_props : n_alt;
      if (mon_alt_alive && n_alt < target)
        target = n_alt;
      if (mon_count >= target)
        break;
      @(posedge clk_core);
      if (cycle - start > 300000) begin
        diagnose();
        fail($sformatf("%s: %0d of %0d proposals after %0d cycles", case_name, mon_count,
                       target, cycle - start));
      end
    end
    calm = 0;
    while (calm < quiet) begin
      @(posedge clk_core);
      calm = prop_tvalid ? 0 : calm + 1;
      if (cycle - start > 600000)
        fail($sformatf("%s: proposals keep coming", case_name));
    end
  endtask

  // Returns 0 when the main expectation matched, 1 for the alternative.
  task automatic mon_finish(output int which);
    bit main_full;
    bit alt_full;
    main_full = mon_main_alive && mon_count == n_props;
    alt_full = mon_alt_alive && mon_count == n_alt;
    mon_on = 1'b0;
    if (main_full && alt_full)
      fail($sformatf("%s: both expectations match, the case cannot tell the sets apart", case_name));
    if (!main_full && !alt_full) begin
      if (has_alt)
        fail($sformatf("%s: %0d proposals seen, neither %0d (old set) nor %0d (new set) match%s%s",
                       case_name, mon_count, n_props, n_alt,
                       mon_note_main != "" ? {"; ", mon_note_main} : "",
                       mon_note_alt != "" ? {"; ", mon_note_alt} : ""));
      else
        fail($sformatf("%s: %0d of %0d proposals seen", case_name, mon_count, n_props));
    end
    which = alt_full ? 1 : 0;
  endtask

  // FIGURES
  longint worst_latency;
  int     batches_measured;
  bit     figures_valid;

  task automatic measure_latency(input int which);
    longint latency;
    int     count;
    count = which ? n_alt_batches : n_batches;
    if (count != mon_tlasts)
      fail($sformatf("%s: %0d batches listed, %0d prop_tlast seen", case_name, count, mon_tlasts));
    for (int k = 0; k < count; k++) begin
      latency = tlast_cycle[k] - beat_cycle[which ? alt_batch_mem[k] : batch_mem[k]];
      batches_measured++;
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endtask

  // STATUS CHECKS
  task automatic settle_status();
    repeat (40)
      @(posedge clk_reg);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    if (has_counts && !has_alt && (frames_ended != int'(counts_mem[0]) || sof_errors != int'(counts_mem[1]) ||
                       eol_errors != int'(counts_mem[2]) || mon_count != int'(counts_mem[3])))
      fail($sformatf("%s: bench counts %0d frames, %0d sof and %0d eol errors, %0d proposals; the case file %0d, %0d, %0d, %0d",
                     what, frames_ended, sof_errors, eol_errors, mon_count, counts_mem[0],
                     counts_mem[1], counts_mem[2], counts_mem[3]));
    settle_status();
    reg_expect(A_FRAMES, frames_ended & 32'hffff, {what, ", FRAMES"});
    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, {what, ", ERRORS"});
    reg_expect(A_PROPOSALS, proposals_total & 32'hffff, {what, ", PROPOSALS"});
    reg_expect(A_EVENTS, {29'd0, events_expected}, {what, ", EVENTS"});
    reg_read(A_IRQ_ENABLE, data);
    repeat (2)
      @(posedge clk_reg);
    if (reg_irq !== |(events_expected & data[2:0]))
      fail($sformatf("%s: reg_irq %0d with EVENTS %03b and IRQ_ENABLE %03b", what, reg_irq,
                     events_expected, data[2:0]));
  endtask

  // BACKGROUND REGISTER TRAFFIC
  bit     bg_run;
  bit     bg_busy;
  logic [31:0] bg_frames;
  logic [31:0] bg_errors;
  logic [31:0] bg_proposals;

  initial begin
    bg_run = 1'b0;
    bg_busy = 1'b0;
  end

  task automatic bg_forget();
    bg_frames = 32'd0;
    bg_errors = 32'd0;
    bg_proposals = 32'd0;
  endtask

  // Counter copies may lag the core but never run ahead of it, never fall and never tear.
  // Around a core reset the copies fall to zero once, within the refresh lag.
  longint bg_grace_until;

  initial
    bg_grace_until = 0;

  function automatic bit bg_grace();
    return !rst_core_n || reg_cycle < bg_grace_until;
  endfunction

  task automatic bg_reader();
    logic [31:0] data;
    bit done;
    bg_busy = 1'b1;
    bg_forget();
    while (bg_run) begin
      reg_acquire();
      reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b1);
      if (done && bg_grace()) begin
        bg_forget();
        reg_transfer(1'b0, A_STATUS, 32'd0, data, done, 1'b0);
        reg_release();
        continue;
      end
      if (done) begin
        if (data[15:0] < bg_frames[15:0] || int'(data[15:0]) > frames_ended || data[31:16] != 16'd0)
          fail($sformatf("FRAMES reads %08h after %08h, %0d frames ended", data, bg_frames,
                         frames_ended));
        bg_frames = data;
        reg_transfer(1'b0, A_ERRORS, 32'd0, data, done, 1'b1);
      end
      if (done) begin
        if (data[15:0] < bg_errors[15:0] || data[31:16] < bg_errors[31:16] ||
            int'(data[15:0]) > sof_errors || int'(data[31:16]) > eol_errors)
          fail($sformatf("ERRORS reads %08h after %08h, %0d sof and %0d eol errors", data,
                         bg_errors, sof_errors, eol_errors));
        bg_errors = data;
        reg_transfer(1'b0, A_PROPOSALS, 32'd0, data, done, 1'b1);
      end
      if (done) begin
        if (data[15:0] < bg_proposals[15:0] || data[31:16] != 16'd0)
          fail($sformatf("PROPOSALS reads %08h after %08h", data, bg_proposals));
        bg_proposals = data;
        reg_transfer(1'b0, A_STATUS, 32'd0, data, done, 1'b0);
      end
      if (done && data[31:2] != 30'd0)
        fail($sformatf("STATUS reads %08h", data));
      reg_release();
      if (!done) begin
        while (!rst_reg_n && bg_run)
          @(posedge clk_reg);
        bg_forget();
      end
      repeat (int'($urandom % 24))
        @(posedge clk_reg);
    end
    bg_busy = 1'b0;
  endtask

  task automatic bg_start();
    bg_run = 1'b1;
    fork
      bg_reader();
    join_none
  endtask

  task automatic bg_stop();
    bg_run = 1'b0;
    while (bg_busy)
      @(posedge clk_reg);
  endtask

  // Hooks for the resets, so that the bench's own view follows the engine.
  longint core_reset_cycle;
  longint reg_reset_cycle;

  task automatic core_reset_started();
    core_reset_cycle = cycle;
    bg_forget();
  endtask

  task automatic reg_reset_started();
    reg_reset_cycle = cycle;
    events_expected = 3'b000;
    bg_forget();
  endtask

  // CASE RUNNER
  int quiet_cycles;

  task automatic start_case(input int index, input real reset_ns);
    load_case(case_names[index]);
    reset_pulse(1'b1, 1'b1, reset_ns);
    mirror_reset();
    commit_mirror();
    proposals_total = 0;
    tracker_begin();
    wait_reg_domain();
  endtask

  task automatic run_stream(input int first, input int step_from);
    stream_abort = 1'b0;
    fork
      stream_beats(first, step_from);
    join_none
    #1;
    while (stream_busy)
      @(posedge clk_core);
  endtask


  function automatic string set_note(input int which);
    if (!has_alt)
      return "";
    return which ? " (new set)" : " (old set)";
  endfunction

  // Plain run of one case: reset, stream with the run's stalls, exact comparison.
  task automatic run_plain_case(input int index, input bit background);
    int which;
    start_case(index, (index % 2 == 0) ? min_reset_ns : 100.0 + 20.0 * (index % 7) + 3.3);
    mon_begin();
    if (background)
      bg_start();
    run_stream(0, 0);
    drain(quiet_cycles);
    mon_finish(which);
    if (background)
      bg_stop();
    check_counters(case_name);
    if (has_alt && which != 0)
      fail($sformatf("%s: the case's own steps gave the alternative's proposals", case_name));
    if (case_flags[0] && idle_percent == 0 && ready_mode == 0)
      measure_latency(which);
    else
      figures_valid = 1'b0;
    $display("case %s passed: %0d proposals%s, %0d beats by cycle %0d", case_name, mon_count,
             set_note(which), n_beats, cycle);
  endtask

  // RUNS
  task automatic run_cases(input bit background);
    find_cases(test_name);
    for (int k = 0; k < case_count; k++)
      run_plain_case(k, background);
  endtask

  task automatic run_halves();
    longint low_cycles;
    bit     stopped;
    int     which;
    find_cases(test_name);
    for (int k = 0; k < case_count; k++) begin
      start_case(k, min_reset_ns);
      mon_begin();
      ready_mode = 2;
      stopped = 1'b0;
      low_cycles = 0;
      stream_abort = 1'b0;
      fork
        stream_beats(0, 0);
      join_none
      #1;
      while (stream_busy || ready_mode == 2) begin
        @(posedge clk_core);
        if (pix_valid && !pix_ready)
          low_cycles++;
        else
          low_cycles = 0;
        if (ready_mode == 2 && low_cycles >= 3000) begin
          stopped = 1'b1;
          $display("case %s: pix_ready stopped with %0d beats taken, no proposal taken", case_name,
                   beats_accepted);
          ready_mode = 0;
        end
        if (ready_mode == 2 && !stream_busy)
          fail($sformatf("%s: every beat was taken with prop_tready low, pix_ready never stopped",
                         case_name));
      end
      drain(quiet_cycles);
      mon_finish(which);
      check_counters(case_name);
      figures_valid = 1'b0;
      if (!stopped)
        fail($sformatf("%s: pix_ready never stopped", case_name));
      $display("case %s passed: %0d proposals", case_name, mon_count);
    end
  endtask

  // Picks a beat at which a batch is in flight, before any later configuration step.
  function automatic int traffic_point(input int nth, input int parts);
    int limit;
    int point;
    limit = n_beats;
    for (int i = 0; i < n_steps; i++)
      if (step_beat(i) > 0 && step_beat(i) < limit)
        limit = step_beat(i);
    // The first point follows a batch, so that its proposals are in flight, the later ones
    // fall in mid frame.
    if (n_batches > 0 && nth == 1)
      point = int'(batch_mem[(n_batches - 1) / 2]) + 1;
    else
      point = (n_beats * nth) / parts;
    if (point >= limit)
      point = limit - 1;
    if (point < 1)
      point = 1;
    return point;
  endfunction

  task automatic wait_beats(input int count);
    while (beats_accepted < count && stream_busy)
      @(posedge clk_core);
  endtask

  // rst_core_n alone in mid traffic, then the stream again from its first beat.
  task automatic run_core_reset();
    int          which;
    real         length;
    logic [31:0] data;
    find_cases(test_name);
    for (int k = 0; k < case_count; k++) begin
      start_case(k, min_reset_ns);
      for (int pass = 0; pass < 3; pass++) begin
        mon_begin();
        bg_start();
        stream_abort = 1'b0;
        fork
          stream_beats(0, pass == 0 ? 0 : 1);
        join_none
        #1;
        if (pass < 2) begin
          wait_beats(traffic_point(pass + 1, 3));
          if (!stream_busy)
            fail($sformatf("%s: the stream ended before the core reset point", case_name));
          repeat (int'($urandom % 200))
            @(posedge clk_core);
          length = pass == 0 ? min_reset_ns : 1000.0 + 10.0 * k;
          $display("case %s: core reset of %0.1f ns after beat %0d, %0d proposals taken",
                   case_name, length, beats_accepted, mon_count);
          reset_assert(1'b1, 1'b0);
          stream_abort = 1'b1;
          mon_on = 1'b0;
          while (stream_busy)
            @(posedge clk_core);
          if (length > 200.0) begin
            #(length - 100.0);
            bg_stop();
            reg_read(A_STATUS, data);
            if (data[0] !== 1'b1)
              fail($sformatf("STATUS reads %08h in core reset", data));
            #(50.0);
          end else begin
            bg_stop();
            #(length);
          end
          // The first beat and the first register transfer go out in the first cycle after
          // the release.
          tracker_restart();
          proposals_total = 0;
          @(posedge clk_reg);
          #3.0;
          reset_release(1'b1, 1'b0);
          fork
            begin
              reg_read(A_STATUS, data);
              if (data[31:2] != 30'd0)
                fail($sformatf("STATUS reads %08h after core reset", data));
            end
          join_none
          pix_valid = 1'b1;
          pix_data = beat_mem[0][31:0];
          pix_sof = beat_mem[0][32];
          pix_eol = beat_mem[0][33];
        end else begin
          while (stream_busy)
            @(posedge clk_core);
          drain(quiet_cycles);
          mon_finish(which);
          bg_stop();
          check_counters(case_name);
          reg_read(A_STATUS, data);
          if (data[1:0] != 2'b00)
            fail($sformatf("STATUS reads %08h after the case", data));
          $display("case %s passed after two core resets: %0d proposals", case_name, mon_count);

          // once more from an idle engine
          reset_pulse(1'b1, 1'b0, min_reset_ns);
          tracker_restart();
          proposals_total = 0;
          mon_begin();
          run_stream(0, 1);
          drain(quiet_cycles);
          mon_finish(which);
          check_counters({case_name, " after a core reset of the idle engine"});
          $display("case %s passed after a core reset of the idle engine", case_name);
        end
      end
    end
  endtask

  task automatic expect_reset_registers(input string what);
    reg_expect(A_ID, ID_VALUE, what);
    for (int a = A_COMMIT; a <= A_NOISE; a++)
      reg_expect(a[7:0], mirror[a], what);
    reg_expect(A_EVENTS, 32'd0, what);
    reg_expect(A_IRQ_ENABLE, 32'd0, what);
  endtask

  // rst_reg_n alone in mid traffic. The core keeps its set and its stream.
  task automatic run_reg_reset();
    int          which;
    int          point;
    int          last_step;
    real         length;
    logic [31:0] data;
    bit          done;
    find_cases(test_name);
    for (int k = 0; k < case_count; k++) begin
      start_case(k, min_reset_ns);
      mon_begin();
      reg_write(A_IRQ_ENABLE, 32'd7);
      bg_start();
      stream_abort = 1'b0;
      fork
        stream_beats(0, 0);
      join_none
      #1;
      last_step = 0;
      for (int i = 0; i < n_steps; i++)
        if (step_beat(i) > last_step)
          last_step = step_beat(i);
      for (int pass = 0; pass < 2; pass++) begin
        point = last_step + ((n_beats - last_step) * (pass + 1)) / 3;
        wait_beats(point);
        if (!stream_busy)
          fail($sformatf("%s: the stream ended before beat %0d, no register reset in mid traffic",
                         case_name, point));
        repeat (int'($urandom % 30))
          @(posedge clk_reg);
        length = pass == 0 ? min_reset_ns : 1500.0 + 20.0 * k;
        $display("case %s: register reset of %0.1f ns after beat %0d", case_name, length,
                 beats_accepted);
        // The background reader is left running, so that the reset meets a transfer.
        reset_pulse(1'b0, 1'b1, length);
        bg_stop();
        mirror_reset();
        // A read in the first cycle after the release is answered at the third edge.
        @(posedge clk_reg);
        reg_acquire_now();
        reg_transfer(1'b0, A_ID, 32'd0, data, done, 1'b0);
        reg_release();
        if (!done || data !== ID_VALUE)
          fail($sformatf("first read after register reset gives %08h", data));
        expect_reset_registers("after register reset");
        check_no_false_event("after register reset");
        reg_write(A_IRQ_ENABLE, 32'd7);
        bg_start();
      end
      while (stream_busy)
        @(posedge clk_core);
      drain(quiet_cycles);
      mon_finish(which);
      bg_stop();
      // Events before the last reset are gone, the counters are the core's own.
      settle_status();
      reg_expect(A_FRAMES, frames_ended & 32'hffff, {case_name, ", FRAMES"});
      reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, {case_name, ", ERRORS"});
      reg_expect(A_PROPOSALS, proposals_total & 32'hffff, {case_name, ", PROPOSALS"});
      $display("case %s passed across two register resets: %0d proposals", case_name, mon_count);
    end
  endtask

  // Takes the port at once, for a transfer in the first cycle after a release.
  task automatic reg_acquire_now();
    if (reg_lock)
      fail("register port busy at a release");
    reg_lock = 1'b1;
  endtask

  // An event may show only when one of its kind happened after the reset began, less the
  // margin the core needs to report it.
  task automatic check_no_false_event(input string what);
    logic [31:0] data;
    reg_read(A_EVENTS, data);
    for (int b = 0; b < 3; b++)
      if (data[b] && event_cycle[b] < reg_reset_cycle - 4000)
        fail($sformatf("%s: EVENTS reads %08h, bit %0d has no event since the reset", what, data, b));
    if (data[31:3] != 29'd0)
      fail($sformatf("%s: EVENTS reads %08h", what, data));
    if (reg_irq)
      fail($sformatf("%s: reg_irq high with IRQ_ENABLE at its reset value", what));
  endtask

  // TINY FRAMES
  // Frames of one 32-pixel row of dark pixels, which make no proposal.
  task automatic tiny_setup();
    reg_write(A_WIDTH, 32'd0);
    reg_write(A_HEIGHT, 32'd0);
    commit();
  endtask

  task automatic tiny_frame();
    for (int c = 0; c < 8; c++)
      send_beat(32'd0, c == 0, c == 7);
  endtask

  // A normal frame, a short row, a frame cut by a sof and a normal frame.
  task automatic tiny_frames_mixed();
    tiny_frame();
    for (int c = 0; c < 4; c++)
      send_beat(32'd0, c == 0, c == 3);
    for (int c = 0; c < 3; c++)
      send_beat(32'd0, c == 0, 1'b0);
    tiny_frame();
  endtask

  task automatic tiny_quiet();
    mon_on = 1'b1;
    n_props = 0;
    has_alt = 1'b0;
    mon_begin();
  endtask

  // REGISTERS RUN
  task automatic registers_basic();
    logic [31:0] data;
    logic [31:0] patterns [4];
    bit          done;

    // reset values, back to back over the whole map
    reg_acquire();
    for (int a = 0; a < 256; a++) begin
      reg_transfer(1'b0, a[7:0], 32'd0, data, done, a != 255);
      if (!done)
        fail("read lost");
      if (a == A_STATUS) begin
        if (data[31:2] != 30'd0)
          fail($sformatf("STATUS reads %08h after reset", data));
      end else if (data !== mirror[a]) begin
        fail($sformatf("address %02h reads %08h after reset, expected %08h", a, data, mirror[a]));
      end
    end
    reg_release();

    // read back, with writes back to back
    patterns[0] = 32'hffffffff;
    patterns[1] = 32'h00000000;
    patterns[2] = 32'ha5a5a5a5;
    patterns[3] = 32'h5a5a5a52;
    for (int p = 0; p < 4; p++) begin
      reg_acquire();
      for (int a = 0; a < 256; a++) begin
        if (a == A_COMMIT || a == A_EVENTS)
          continue;
        reg_transfer(1'b1, a[7:0], patterns[p] ^ a, data, done, 1'b1);
      end
      reg_transfer(1'b0, A_ID, 32'd0, data, done, 1'b0);
      reg_release();
      for (int a = 0; a < 256; a++)
        if (a != A_STATUS && a != A_COMMIT)
          reg_expect(a[7:0], mirror[a], $sformatf("pattern %08h", patterns[p]));
    end

    // low values of MIN_RUN and MODULE store 4
    for (int v = 0; v < 6; v++) begin
      reg_write(A_MIN_RUN, v);
      reg_expect(A_MIN_RUN, v < 4 ? 4 : v, "MIN_RUN floor");
      reg_write(A_MODULE, 32'h300 | v);
      reg_expect(A_MODULE, v < 4 ? 4 : v, "MODULE floor");
    end
    reg_write(A_COMMIT, 32'hfffffffe);
    reg_expect(A_COMMIT, 32'd0, "COMMIT after a write of 0 to bit 0");
  endtask

  task automatic registers_events();
    logic [31:0] data;

    tiny_setup();
    tiny_quiet();
    reg_expect(A_EVENTS, 32'd0, "EVENTS before frames");
    tiny_frames_mixed();
    settle_status();
    reg_expect(A_EVENTS, 32'd7, "EVENTS after mixed frames");
    reg_expect(A_FRAMES, frames_ended, "FRAMES after mixed frames");
    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, "ERRORS after mixed frames");

    // irq follows each enable
    for (int e = 0; e < 8; e++) begin
      reg_write(A_IRQ_ENABLE, e);
      repeat (2)
        @(posedge clk_reg);
      if (reg_irq !== (e != 0))
        fail($sformatf("reg_irq %0d with EVENTS 111 and IRQ_ENABLE %03b", reg_irq, e));
    end

    // W1C, one bit at a time
    reg_write(A_IRQ_ENABLE, 32'd4);
    reg_write(A_EVENTS, 32'hfffffff9 & ~32'h6 | 32'h1);
    reg_expect(A_EVENTS, 32'd6, "EVENTS after clearing bit 0");
    reg_write(A_EVENTS, 32'd2);
    reg_expect(A_EVENTS, 32'd4, "EVENTS after clearing bit 1");
    repeat (2)
      @(posedge clk_reg);
    if (reg_irq !== 1'b1)
      fail("reg_irq low with EVENTS 100 and IRQ_ENABLE 100");
    reg_write(A_EVENTS, 32'd4);
    reg_expect(A_EVENTS, 32'd0, "EVENTS after clearing bit 2");
    repeat (2)
      @(posedge clk_reg);
    if (reg_irq !== 1'b0)
      fail("reg_irq high with EVENTS 000");
    events_cleared(3'b111);

    // each kind alone
    reg_write(A_IRQ_ENABLE, 32'd7);
    tiny_frame();
    settle_status();
    reg_expect(A_EVENTS, 32'd1, "EVENTS after a normal frame");
    reg_write(A_EVENTS, 32'd1);
    for (int c = 0; c < 3; c++)
      send_beat(32'd0, c == 0, 1'b0);
    for (int c = 0; c < 8; c++)
      send_beat(32'd0, c == 0, c == 7);
    settle_status();
    reg_expect(A_EVENTS, 32'd3, "EVENTS after a sof error");
    reg_write(A_EVENTS, 32'd3);
    for (int c = 0; c < 8; c++)
      send_beat(32'd0, c == 0, 1'b0);
    settle_status();
    reg_expect(A_EVENTS, 32'd5, "EVENTS after a missing eol");
    reg_write(A_EVENTS, 32'd7);
    events_cleared(3'b111);
    reg_expect(A_FRAMES, frames_ended, "FRAMES after single frames");
    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, "ERRORS after single frames");
    drain(200);
    mon_finish(which_unused);
  endtask


  // A clear of EVENTS bit 0 is swept across the arrival of a frame end. The event must never
  // be lost: either reg_irq shows it or the bit still reads 1 afterwards.
  task automatic event_trial(input int offset, input int window, output bit kept);
    logic [31:0] data;
    longint      start;
    bit          done;

    reg_write(A_EVENTS, 32'd1);
    events_cleared(3'b001);
    reg_expect(A_EVENTS, 32'd0, "EVENTS before a trial");
    @(posedge clk_reg);
    start = reg_cycle;
    irq_seen = 0;
    fork
      tiny_frame();
      begin
        while (reg_cycle - start < window) begin
          @(posedge clk_reg);
          if (reg_irq)
            irq_seen++;
        end
      end
    join_none
    reg_acquire();
    while (reg_cycle - start < offset)
      @(posedge clk_reg);
    reg_transfer(1'b1, A_EVENTS, 32'd1, data, done, 1'b0);
    reg_release();
    while (reg_cycle - start < window + 2)
      @(posedge clk_reg);
    reg_read(A_EVENTS, data);
    if (data[0] == 1'b0 && irq_seen == 0)
      fail($sformatf("a frame end was lost to a clear of EVENTS started %0d cycles into the frame",
                     offset));
    kept = data[0] == 1'b1 && irq_seen > 0;
  endtask

  task automatic registers_event_wins();
    longint start;
    int     latency;
    int     kept_count;
    bit     kept;

    tiny_quiet();
    reg_write(A_IRQ_ENABLE, 32'd1);
    reg_write(A_EVENTS, 32'd7);
    events_cleared(3'b111);

    // arrival of the event in clk_reg cycles after the frame's first beat
    @(posedge clk_reg);
    start = reg_cycle;
    tiny_frame();
    while (!reg_irq) begin
      @(posedge clk_reg);
      if (reg_cycle - start > 4000)
        fail("no reg_irq after a frame end");
    end
    latency = int'(reg_cycle - start);
    $display("a frame end reaches reg_irq %0d clk_reg cycles after the frame starts", latency);

    // The write takes effect two cycles after it starts, so the sweep starts it from six
    // cycles before the arrival to two after.
    kept_count = 0;
    for (int offset = latency - 8; offset <= latency + 1; offset++)
      for (int phase = 0; phase < 2; phase++) begin
        if (offset < 0)
          continue;
        repeat (phase)
          @(posedge clk_core);
        event_trial(offset, latency + 12, kept);
        kept_count += kept;
      end
    $display("event against clear: %0d trials kept the bit with reg_irq high", kept_count);
    reg_write(A_EVENTS, 32'd7);
    events_cleared(3'b111);
    drain(200);
    mon_finish(which_unused);
  endtask

  // Counters read back to back while frames end, to meet the refresh of their copies.
  task automatic registers_counter_reads();
    logic [31:0] data;
    bit          done;
    tiny_quiet();
    bg_start();
    for (int f = 0; f < 40; f++) begin
      tiny_frame();
      repeat (int'($urandom % 40))
        @(posedge clk_core);
    end
    bg_stop();
    settle_status();
    reg_expect(A_FRAMES, frames_ended, "FRAMES after counted frames");
    drain(200);
    mon_finish(which_unused);
  endtask

  // The case's last set at beat 0 is committed while the core is in reset, then a
  // configuration write and a second commit meet the pending one. The frames must use the
  // first set.
  task automatic registers_pending_commit();
    logic [31:0] data;
    logic [31:0] saved;
    int          hit;
    int          which;

    start_case(0, min_reset_ns);
    hit = -1;
    for (int i = 0; i < n_steps && step_beat(i) == 0; i++)
      if (step_mem[i][47:40] == A_COMMIT && step_mem[i][0])
        hit = i;
    for (int i = 0; i < hit; i++)
      apply_step(i);

    reset_assert(1'b1, 1'b0);
    repeat (8)
      @(posedge clk_reg);
    reg_write(A_COMMIT, 32'd1);
    commit_mirror();
    reg_expect(A_COMMIT, 32'd1, "COMMIT with the core in reset");
    reg_read(A_STATUS, data);
    if (data !== 32'd3)
      fail($sformatf("STATUS reads %08h with a commit pending and the core in reset", data));
    saved = mirror[A_GRADIENT];
    reg_write(A_GRADIENT, saved ^ 32'h80);
    reg_expect(A_GRADIENT, saved ^ 32'h80, "GRADIENT written while a commit is pending");
    reg_write(A_COMMIT, 32'd1);
    reg_expect(A_COMMIT, 32'd1, "COMMIT after a second commit");
    reg_write(A_GRADIENT, saved);
    @(posedge clk_reg);
    #3.0;
    reset_release(1'b1, 1'b0);
    poll_commit();
    for (int i = hit + 1; i < n_steps && step_beat(i) == 0; i++)
      apply_step(i);
    mon_begin();
    run_stream(0, 1);
    drain(quiet_cycles);
    mon_finish(which);
    check_counters(case_name);
    $display("case %s passed with a commit pending over a core reset", case_name);
  endtask

  // SCAN MODE RESETS
  // In scan_mode the reset ports drive the resets with no synchronizer, so a request raised
  // right after the release of rst_reg_n is answered at the next edge.
  task automatic registers_scan_reset();
    @(posedge clk_reg);
    #(DRIVE_NS);
    scan_mode = 1'b1;
    reg_expect(A_ID, ID_VALUE, "ID in scan_mode");
    reset_pulse(1'b0, 1'b1, min_reset_ns);
    mirror_reset();
    reg_expect(A_ID, ID_VALUE, "ID in scan_mode after a register reset");
    reg_expect(A_WIDTH, 32'd127, "WIDTH in scan_mode after a register reset");
    @(posedge clk_reg);
    #(DRIVE_NS);
    scan_mode = 1'b0;
    $display("scan-mode resets passed");
  endtask

  task automatic run_registers();
    int which;
    find_cases(test_name);
    reset_pulse(1'b1, 1'b1, 300.0);
    mirror_reset();
    commit_mirror();
    tracker_begin();
    proposals_total = 0;
    wait_reg_domain();
    registers_basic();
    registers_scan_reset();

    reset_pulse(1'b1, 1'b1, min_reset_ns);
    mirror_reset();
    commit_mirror();
    tracker_begin();
    proposals_total = 0;
    wait_reg_domain();
    registers_events();
    registers_event_wins();
    registers_counter_reads();

    registers_pending_commit();
    figures_valid = 1'b0;
    for (int k = 0; k < case_count; k++)
      run_plain_case(k, 1'b1);
  endtask

  // RESET SWEEP
  // The sweep runs the alternative's steps, and its last commit meets a reset.
  int  hit_step;
  bit  hit_core;
  int  hit_offset;
  bit  hit_acked;
  bit  hit_over;                          // the reset has been released

  initial
    hit_step = -1;

  task automatic use_alt_steps();
    for (int i = 0; i < MAX_STEPS; i++)
      step_mem[i] = alt_step_mem[i];
    n_steps = n_alt_steps;
  endtask

  function automatic int last_commit_step();
    int found;
    found = -1;
    for (int i = 0; i < n_steps; i++)
      if (step_mem[i][47:40] == A_COMMIT && step_mem[i][0])
        found = i;
    return found;
  endfunction

  // The commit write starts, and the reset is asserted hit_offset clk_reg cycles later.
  task automatic hit_commit();
    logic [31:0] data;
    bit          done;

    reg_acquire();
    hit_over = 1'b0;
    fork
      begin
        repeat (hit_offset)
          @(posedge clk_reg);
        #3.0;
        if (hit_core) begin
          rst_core_n = 1'b0;
          core_reset_started();
        end else begin
          rst_reg_n = 1'b0;
          reg_reset_started();
        end
        #(min_reset_ns);
        reset_release(hit_core, !hit_core);
        hit_over = 1'b1;
      end
    join_none
    reg_transfer(1'b1, A_COMMIT, 32'd1, data, hit_acked, 1'b0);
    reg_release();
    if (hit_acked)
      commit_mirror();

    // COMMIT is polled through the reset until both domains are out of it.
    for (int n = 0; n < 4000; n++) begin
      reg_acquire();
      reg_transfer(1'b0, A_COMMIT, 32'd0, data, done, 1'b0);
      reg_release();
      if (!done) begin
        wait (rst_reg_n);
        wait_reg_domain();
      end else if (data[0] == 1'b0 && hit_over) begin
        break;
      end
    end
    wait (hit_over);
    wait_reg_domain();
    poll_commit();
    if (hit_core) begin
      tracker_restart();
      proposals_total = 0;
    end else begin
      // WIDTH and HEIGHT of the frames come from the set that the core kept
      mirror_reset();
    end
  endtask

  // One point of the commit sweep. A core reset is only swept over a commit at beat 0,
  // because it loses the frames before it.
  task automatic sweep_commit_point(input int index, input bit core, input int offset,
                                    input int settled, output int which);
    start_case(index, min_reset_ns);
    use_alt_steps();
    hit_step = last_commit_step();
    hit_core = core;
    hit_offset = offset;
    mon_begin();
    run_stream(0, 0);
    hit_step = -1;
    drain(quiet_cycles);
    mon_finish(which);

    if (core && which != 1)
      fail($sformatf("%s: core reset %0d cycles into the commit: the core kept the old set", case_name,
                     offset));
    if (!hit_acked && which != 0)
      fail($sformatf("%s: register reset before the commit's reg_ack, yet the new set was used",
                     case_name));
    if (!core && offset >= settled && which != 1)
      fail($sformatf("%s: register reset %0d cycles into the commit, after COMMIT read 0, took the old set",
                     case_name, offset));
  endtask

  // Cycles from the start of the last commit write until COMMIT reads 0.
  task automatic commit_length(input int index, output int length);
    int          hit;
    longint      start;
    logic [31:0] data;
    bit          done;
    start_case(index, min_reset_ns);
    use_alt_steps();
    hit = last_commit_step();
    for (int step = 0; step < hit; step++)
      apply_step(step);
    reg_acquire();
    start = reg_cycle;
    reg_transfer(1'b1, A_COMMIT, 32'd1, data, done, 1'b1);
    do
      reg_transfer(1'b0, A_COMMIT, 32'd0, data, done, 1'b1);
    while (data[0] && reg_cycle - start < 2000);
    length = int'(reg_cycle - start);
    #(DRIVE_NS);
    reg_idle();
    @(posedge clk_reg);
    reg_release();
    commit_mirror();
  endtask

  // Resets meet the status copies and the event crossings.
  task automatic sweep_status_point(input bit core, input int offset, input bit in_flight);
    string       what;
    int          frames_before;
    logic [31:0] errors_before;
    logic [31:0] data;
    logic [31:0] errors_after;
    bit          done;
    bit          frames_ok;

    what = in_flight ? "a frame end" : "a status transfer";
    tiny_setup();
    tiny_quiet();
    tiny_frames_mixed();
    repeat (800)
      @(posedge clk_core);
    settle_status();
    reg_write(A_EVENTS, 32'd7);
    events_cleared(3'b111);
    reg_write(A_IRQ_ENABLE, 32'd7);
    reg_expect(A_EVENTS, 32'd0, "EVENTS before a status sweep point");
    if (in_flight)
      tiny_frame();
    frames_before = frames_ended;
    errors_before = {eol_errors[15:0], sof_errors[15:0]};

    // back to back reads, which the reset cuts
    reg_acquire();
    fork
      begin
        repeat (offset)
          @(posedge clk_reg);
        #3.0;
        if (core) begin
          rst_core_n = 1'b0;
          core_reset_started();
        end else begin
          rst_reg_n = 1'b0;
          reg_reset_started();
        end
        #(min_reset_ns);
        reset_release(core, !core);
      end
    join_none
    done = 1'b1;
    while (done) begin
      reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b1);
      if (done) begin
        frames_ok = int'(data) == frames_before || (in_flight && int'(data) == frames_before - 1) ||
                    (core && data == 32'd0);
        if (!frames_ok)
          fail($sformatf("FRAMES reads %08h around a %s reset, %0d frames ended", data,
                         kind_text(core), frames_before));
        if (!rst_core_n)
          break;
      end
    end
    if (done) begin
      #(DRIVE_NS);
      reg_idle();
      @(posedge clk_reg);
    end
    reg_release();
    wait (rst_core_n && rst_reg_n);

    // first cycle after the release
    @(posedge clk_reg);
    reg_acquire_now();
    reg_transfer(1'b0, A_FRAMES, 32'd0, data, done, 1'b0);
    reg_release();
    frames_ok = data == 32'd0 || int'(data) == frames_before ||
                (in_flight && int'(data) == frames_before - 1);
    if (!done || !frames_ok)
      fail($sformatf("FRAMES reads %08h after a %s reset, expected 0 or %0d", data,
                     kind_text(core), frames_before));
    reg_read(A_ERRORS, errors_after);
    if (errors_after != 32'd0 && errors_after != errors_before)
      fail($sformatf("ERRORS reads %08h after a %s reset, expected 0 or %08h", errors_after,
                     kind_text(core), errors_before));

    if (core) begin
      tracker_restart();
      proposals_total = 0;
    end else begin
      mirror_reset();
      reg_write(A_IRQ_ENABLE, 32'd7);
    end
    settle_status();
    reg_read(A_EVENTS, data);
    // An event that was on its way may arrive after the release, once.
    if (in_flight && data == 32'd1) begin
      reg_write(A_EVENTS, 32'd1);
      settle_status();
      reg_read(A_EVENTS, data);
    end
    if (data != 32'd0)
      fail($sformatf("EVENTS reads %08h after a %s reset %0d cycles into %s", data,
                     kind_text(core), offset, what));
    repeat (2)
      @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high with no event");
    reg_expect(A_FRAMES, frames_ended & 32'hffff, "FRAMES after a reset settles");
    reg_expect(A_ERRORS, {eol_errors[15:0], sof_errors[15:0]}, "ERRORS after a reset settles");
    events_cleared(3'b111);
    mon_finish(which_unused);
  endtask

  task automatic run_reset_sweep();
    int which;
    int length;
    int swept;
    bit at_start;
    int parts;
    find_cases(test_name);
    parts = 7;
    if ($value$plusargs("parts=%d", parts))
      $display("sweep parts %0d only, for diagnosis", parts);

    // minimum resets, together and alone
    for (int k = 0; k < case_count && parts[0]; k++) begin
      run_plain_case(k, 1'b0);
      reset_pulse(1'b1, 1'b0, min_reset_ns);
      tracker_restart();
      proposals_total = 0;
      settle_status();
      reg_expect(A_FRAMES, 32'd0, "FRAMES after a minimum core reset");
      reg_expect(A_ERRORS, 32'd0, "ERRORS after a minimum core reset");
      reg_expect(A_PROPOSALS, 32'd0, "PROPOSALS after a minimum core reset");
      mon_begin();
      run_stream(0, NO_STEPS);
      drain(quiet_cycles);
      mon_finish(which);
      check_counters({case_name, " after a minimum core reset"});
      if (has_alt && which != 0)
        fail($sformatf("%s: a core reset changed the committed set", case_name));
      frame_shift = 4'(frames_ended);
      reset_pulse(1'b0, 1'b1, min_reset_ns);
      mirror_reset();
      wait_reg_domain();
      expect_reset_registers("after a minimum register reset");
      tracker_begin();
      proposals_total = 0;
      mon_begin();
      run_stream(0, NO_STEPS);
      drain(quiet_cycles);
      mon_finish(which);
      frame_shift = 4'd0;
      if (has_alt && which != 0)
        fail($sformatf("%s: a register reset changed the core's set", case_name));
      $display("case %s passed after minimum resets", case_name);
    end

    // commit handshake
    swept = 0;
    for (int k = 0; k < case_count && parts[1]; k++) begin
      load_case(case_names[k]);
      if (!has_alt)
        continue;
      if (n_alt_steps == 0)
        fail($sformatf("%s has an alternative but no %s.alt.config.hex with its steps", case_name,
                       case_name));
      use_alt_steps();
      at_start = step_beat(last_commit_step()) == 0;
      commit_length(k, length);
      $display("case %s: COMMIT reads 0 %0d clk_reg cycles after the write starts", case_name, length);
      swept++;
      for (int core = 1; core >= 0; core--)
        for (int offset = 0; offset <= length + 2; offset++) begin
          if (core && !at_start)
            continue;
          sweep_commit_point(k, core[0], offset, length, which);
          $display("  %s reset %0d cycles into the commit: %s set", kind_text(core),
                   offset, which ? "new" : "old");
        end
    end

    if (swept == 0 && parts[1])
      fail("no case with an alternative for the commit sweep");

    // status transfers and event crossings
    reset_pulse(1'b1, 1'b1, min_reset_ns);
    mirror_reset();
    commit_mirror();
    tracker_begin();
    proposals_total = 0;
    wait_reg_domain();
    tiny_setup();
    for (int core = 1; core >= 0 && parts[2]; core--)
      for (int offset = 0; offset < 18; offset++)
        sweep_status_point(core[0], offset, 1'b0);
    for (int core = 1; core >= 0 && parts[2]; core--)
      for (int offset = 0; offset < 8; offset++)
        sweep_status_point(core[0], offset, 1'b1);
    if (parts[2])
      $display("status sweep passed");
  endtask

  // MAIN
  initial begin
    string text;
    string also_name;
    // A falling edge at 1 ns lets the asynchronous resets act before the first clock edge.
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    armed = 1'b0;
    pix_valid = 1'b0;
    pix_data = 32'd0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    prop_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    #1ns;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    worst_row_cycles = 0;
    rows_measured = 0;
    worst_latency = 0;
    batches_measured = 0;
    figures_valid = 1'b0;
    bench_paused = 1'b0;
    core_reset_cycle = 0;
    reg_reset_cycle = 0;
    quiet_cycles = 2048;
    min_reset_ns = 100.0;
    if ($value$plusargs("reset_ns=%s", text))
      min_reset_ns = text.atoreal();
    mirror_reset();
    commit_mirror();
    tracker_begin();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("quiet=%d", quiet_cycles));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    // Outputs are judged only once both resets have acted.
    #(150.0);
    armed = 1'b1;
    #(150.0);
    reset_release(1'b1, 1'b1);
    wait_reg_domain();

    // +also=NAME runs the cases of a second plain run after those of the first.
    also_name = "";
    void'($value$plusargs("also=%s", also_name));
    case (test_name)
      "workload", "dense", "malformed", "regions", "small", "orientation": begin
        figures_valid = 1'b1;
        run_cases(1'b0);
        if (also_name != "") begin
          test_name = also_name;
          run_cases(1'b0);
          also_name = "";
        end
      end
      "backpressure": begin
        idle_percent = 20;
        idle_max = 12;
        ready_mode = 1;
        ready_percent = 50;
        run_cases(1'b1);
      end
      "random": begin
        idle_percent = int'($urandom % 30);
        idle_max = 1 + int'($urandom % 40);
        ready_mode = 1;
        ready_percent = 30 + int'($urandom % 70);
        run_cases(1'b1);
      end
      "halves":
        run_halves();
      "registers":
        run_registers();
      "core_reset":
        run_core_reset();
      "reg_reset":
        run_reg_reset();
      "reset_sweep":
        run_reset_sweep();
      default:
        fail("unknown run");
    endcase
    if (also_name != "")
      fail($sformatf("+also=%s follows only a plain run", also_name));

    if (figures_valid && rows_measured > 0) begin
      $display("FIGURE cycles_per_row %0d", worst_row_cycles);
      if (batches_measured > 0)
        $display("FIGURE proposal_latency_cycles %0d", worst_latency);
    end
    $display("run %s done at %0t ns, %0d core cycles", test_name, $time, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ms;
    string text;
    limit_ms = 40.0;
    if ($value$plusargs("watchdog_ms=%s", text))
      limit_ms = text.atoreal();
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog after %0.1f ms of simulated time", limit_ms));
  end

endmodule
