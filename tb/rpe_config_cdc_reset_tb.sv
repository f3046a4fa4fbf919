// Register reset during a configuration transfer, swept over the transfer.
`timescale 1ps/1ps
module rpe_config_cdc_reset_tb;
  import rpe_pkg::*;

  // CLOCKS
  real core_period_ns = 7.407;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns * 500.0 * 1ps) clk_core = !clk_core;
  end

  initial begin
    #3100ps;
    forever #10000ps clk_reg = !clk_reg;
  end

  // RESET STRUCTURE OF THE TOP
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_copy_in_reg;
  logic reg_copy_in_core;
  logic reg_link_rst_n;
  logic core_link_rst_n;

  rpe_reset_sync u_core_reset (.clk(clk_core), .rst_n_in(rst_core_n), .scan_mode(1'b0), .rst_n_out(core_rst_n));
  rpe_reset_sync u_reg_reset (.clk(clk_reg), .rst_n_in(rst_reg_n), .scan_mode(1'b0), .rst_n_out(reg_rst_n));
  rpe_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_copy (.clk(clk_reg), .rst_n(1'b1), .d(core_rst_n), .q(core_copy_in_reg));
  rpe_sync #(.WIDTH(1), .STAGES(2)) u_reg_reset_copy (.clk(clk_core), .rst_n(1'b1), .d(reg_rst_n), .q(reg_copy_in_core));

  assign reg_link_rst_n  = reg_rst_n && core_copy_in_reg;
  assign core_link_rst_n = core_rst_n && reg_copy_in_core;

  // DESIGN
  config_t config_values = CONFIG_RESET;
  logic    commit_start = 1'b0;
  logic    commit_pending;
  config_t core_set;
  logic    core_set_valid;

  rpe_config_cdc dut (
    .scan_en         (1'b0),
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .reg_link_rst_n  (reg_link_rst_n),
    .reg_link_up     (core_copy_in_reg),
    .config_values   (config_values),
    .commit_start    (commit_start),
    .commit_pending  (commit_pending),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .core_set        (core_set),
    .core_set_valid  (core_set_valid)
  );

  task automatic commit(input config_t values);
    @(negedge clk_reg);
    config_values = values;
    commit_start = 1'b1;
    @(negedge clk_reg);
    commit_start = 1'b0;
  endtask

  // SWEEP
  // The register reset falls 0 to 29 ns after the request of a second commit rises. The interface lets the core
  // keep its set or take the new one, and nothing else.
  config_t set_a;
  config_t set_b;
  int      failures = 0;

  initial begin
    set_a = CONFIG_RESET;
    set_a.width_tiles_m1 = 7'd10;
    set_a.noise_threshold = 8'd99;
    set_b = CONFIG_RESET;
    set_b.width_tiles_m1 = 7'd20;
    set_b.noise_threshold = 8'd77;
    for (int offset_ns = 0; offset_ns < 30; offset_ns++) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      #200ns;
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      wait (core_set_valid);
      #200ns;
      commit(set_a);
      wait (!commit_pending);
      #200ns;
      if (core_set != set_a) begin
        $display("SWEEP FAIL offset %0d ns: the first commit did not reach the core", offset_ns);
        failures++;
      end

      commit(set_b);
      @(posedge dut.request);
      #(offset_ns * 1ns);
      rst_reg_n = 1'b0;
      #100ns;
      rst_reg_n = 1'b1;
      #400ns;
      if (core_set == set_a) begin
        $display("offset %0d ns: the core keeps the first set", offset_ns);
      end else if (core_set == set_b) begin
        $display("offset %0d ns: the core took the second set", offset_ns);
      end else begin
        $display("SWEEP FAIL offset %0d ns: the core took %h (width %0d, noise %0d)", offset_ns, core_set,
                 core_set.width_tiles_m1, core_set.noise_threshold);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SWEEP FAIL: %0d of 30 reset offsets at %.3f ns", failures, core_period_ns);
    end else begin
      $display("SWEEP PASS: 30 reset offsets at %.3f ns", core_period_ns);
    end
    $finish;
  end

endmodule
