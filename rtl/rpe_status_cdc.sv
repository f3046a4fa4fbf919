// Core status counters and events carried to clk_reg.
module rpe_status_cdc (
  input  logic        scan_en,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,   // core reset or register reset copy
  input  logic        frame_ended,
  input  logic        sof_error,
  input  logic        eol_error,
  input  logic        proposal_sent,

  // register side
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_link_rst_n,    // register reset or core reset copy
  output logic [2:0]  events,
  output logic [15:0] frames,
  output logic [15:0] sof_errors,
  output logic [15:0] eol_errors,
  output logic [15:0] proposals
);

  // minimum spacing of event toggles in core cycles, so clk_reg sees each one
  localparam int HOLDOFF = 7;

  // CORE COUNTERS
  logic [15:0] frame_count;
  logic [15:0] sof_count;
  logic [15:0] eol_count;
  logic [15:0] proposal_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count    <= 16'h0;
      sof_count      <= 16'h0;
      eol_count      <= 16'h0;
      proposal_count <= 16'h0;
    end else begin
      if (frame_ended) begin
        frame_count <= frame_count + 16'd1;
      end
      if (sof_error) begin
        sof_count <= sof_count + 16'd1;
      end
      if (eol_error) begin
        eol_count <= eol_count + 16'd1;
      end
      if (proposal_sent) begin
        proposal_count <= proposal_count + 16'd1;
      end
    end
  end

  // COUNTER HANDSHAKE, CORE SIDE
  // Two-phase: a snapshot is taken and the request toggles once the
  // register side has answered the previous one.
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        snapshot_load;
  logic [63:0] snapshot;
  logic        snapshot_clk;

  rpe_sync #(.WIDTH(1), .STAGES(2)) u_core_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk_core or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      snapshot_load <= 1'b0;
      request       <= 1'b0;
    end else begin
      snapshot_load <= (request == acknowledge_sync) && !snapshot_load;
      if (snapshot_load) begin
        request <= !request;
      end
    end
  end

  rpe_clock_gate u_snapshot_gate (
    .clk       (clk_core),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot <= {proposal_count, eol_count, sof_count, frame_count};
    end
  end

  // COUNTER HANDSHAKE, REGISTER SIDE
  logic request_sync;
  logic copy_load;
  logic copy_clk;

  rpe_sync #(.WIDTH(1), .STAGES(2)) u_reg_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign copy_load = request_sync != acknowledge;

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy_load) begin
      acknowledge <= !acknowledge;
    end
  end

  rpe_clock_gate u_copy_gate (
    .clk       (clk_reg),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      {proposals, eol_errors, sof_errors, frames} <= 64'h0;
    end else if (copy_load) begin
      {proposals, eol_errors, sof_errors, frames} <= snapshot;
    end
  end

  // EVENT TOGGLES, CORE SIDE
  logic [2:0] event_pulse;
  logic [2:0] event_pending;
  logic [2:0] event_toggle;
  logic [2:0] holdoff_active;
  logic [2:0][2:0] holdoff;

  assign event_pulse = {eol_error, sof_error, frame_ended};

  for (genvar i = 0; i < 3; i++) begin : g_event
    always_ff @(posedge clk_core or negedge core_link_rst_n) begin
      if (!core_link_rst_n) begin
        event_pending[i] <= 1'b0;
        event_toggle[i]  <= 1'b0;
        holdoff[i]       <= 3'd0;
      end else begin
        if (holdoff_active[i]) begin
          holdoff[i] <= holdoff[i] - 3'd1;
        end
        if ((event_pending[i] || event_pulse[i]) && !holdoff_active[i]) begin
          event_toggle[i]  <= !event_toggle[i];
          event_pending[i] <= 1'b0;
          holdoff[i]       <= 3'(HOLDOFF);
        end else if (event_pulse[i]) begin
          event_pending[i] <= 1'b1;
        end
      end
    end

    assign holdoff_active[i] = holdoff[i] != 3'd0;
  end

  // EVENT TOGGLES, REGISTER SIDE
  // Two stages more than the reset copies, so a reset on either side blocks
  // this end before a toggle that the reset caused can arrive.
  logic [2:0] toggle_sync;
  logic [2:0] toggle_seen;

  rpe_sync #(.WIDTH(3), .STAGES(4)) u_event_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     (event_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      toggle_seen <= 3'b000;
      events      <= 3'b000;
    end else begin
      toggle_seen <= toggle_sync;
      events      <= toggle_sync ^ toggle_seen;
    end
  end

endmodule
