// Transfer of the committed configuration set from clk_reg to clk_core.
module rpe_config_cdc
  import rpe_pkg::*;
(
  input  logic    scan_en,

  // register side
  input  logic    clk_reg,
  input  logic    reg_rst_n,
  input  logic    reg_link_rst_n,       // register reset or core reset copy
  input  logic    reg_link_up,          // core reset copy, high when the core runs
  input  config_t config_values,
  input  logic    commit_start,
  output logic    commit_pending,

  // core side
  input  logic    clk_core,
  input  logic    core_rst_n,
  input  logic    core_link_rst_n,      // core reset or register reset copy
  output config_t core_set,
  output logic    core_set_valid
);

  typedef enum logic [2:0] {
    LOAD,
    IDLE,
    PREPARE,
    SEND,
    RELEASE
  } send_state_t;

  // REGISTER SIDE
  send_state_t state;
  config_t     commit_set;
  config_t     held_set;
  logic        carrying_commit;
  logic        request;
  logic        acknowledge_sync;
  logic        fetch_sync;
  logic        core_needs_set;
  logic        acknowledge;

  logic commit_clk;
  logic held_clk;
  logic held_load;
  logic held_from_commit;

  rpe_clock_gate u_commit_gate (
    .clk       (clk_reg),
    .enable    (commit_start),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  // snapshot taken with the commit write, so later writes do not reach it
  always_ff @(posedge commit_clk) begin
    if (commit_start) begin
      commit_set <= config_values;
    end
  end

  assign held_from_commit = (state == IDLE) && reg_link_up && commit_pending;
  // The reset reload waits for the register reset to release, so the held set keeps what a transfer in flight may
  // still carry to the core: the core then runs its previous set or the committed one, whole. held_from_commit is zero
  // while reg_rst_n is low, since the state is then LOAD, so the AND only gates the reload.
  assign held_load        = ((state == LOAD) || held_from_commit) && reg_rst_n;

  rpe_clock_gate u_held_gate (
    .clk       (clk_reg),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // the held set changes only while no request is raised
  always_ff @(posedge held_clk) begin
    if (state == LOAD) begin
      held_set <= CONFIG_RESET;
    end else if (held_from_commit) begin
      held_set <= commit_set;
    end
  end

  rpe_sync #(.WIDTH(2), .STAGES(2)) u_reg_sync (
    .clk   (clk_reg),
    .rst_n (reg_link_rst_n),
    .d     ({core_needs_set, acknowledge}),
    .q     ({fetch_sync, acknowledge_sync})
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state           <= LOAD;
      carrying_commit <= 1'b0;
      commit_pending  <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_pending <= 1'b1;
      end
      if ((state != LOAD) && !reg_link_up) begin
        state <= IDLE;
      end else begin
        case (state)
          LOAD: begin
            state <= IDLE;
          end
          IDLE: begin
            if (reg_link_up && (commit_pending || fetch_sync)) begin
              carrying_commit <= commit_pending;
              state           <= PREPARE;
            end
          end
          PREPARE: begin
            state <= SEND;
          end
          SEND: begin
            if (acknowledge_sync) begin
              if (carrying_commit) begin
                commit_pending <= 1'b0;
              end
              state <= RELEASE;
            end
          end
          RELEASE: begin
            if (!acknowledge_sync) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_reg or negedge reg_link_rst_n) begin
    if (!reg_link_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= (state == PREPARE) || ((state == SEND) && !acknowledge_sync);
    end
  end

  // CORE SIDE
  logic request_sync;
  logic capture;
  logic core_clk;

  rpe_sync #(.WIDTH(1), .STAGES(2)) u_core_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_core or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign capture = request_sync && !acknowledge;

  rpe_clock_gate u_core_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (capture) begin
      core_set <= held_set;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_needs_set <= 1'b1;
    end else if (capture) begin
      core_needs_set <= 1'b0;
    end
  end

  assign core_set_valid = !core_needs_set;

endmodule
