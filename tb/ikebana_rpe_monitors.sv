`timescale 1ns/1ps

// TWO-PORT MACRO CLOCKS
// Both ports of every two-port macro are clocked by clk_core, so port B can
// only rise while port A is high.
module rpe_macro_clock_monitor (
  input logic A_CLK,
  input logic B_CLK
);

  always @(posedge B_CLK) begin
    if (A_CLK !== 1'b1) begin
      $error("two-port macro %m: B_CLK rose while A_CLK was %b", A_CLK);
    end
  end

endmodule

// ROOT POINTERS
// The copy follows the write port alone. An entry is compared only once it
// has been written, because the entries have no reset.
module rpe_roots_monitor (
  input logic       clk,
  input logic       write,
  input logic [6:0] write_index,
  input logic [7:0] write_entry,
  input logic [6:0] read_index,
  input logic [7:0] read_entry
);

  logic [7:0]   copy [128];
  logic [127:0] written = '0;

  always @(posedge clk) begin
    if (write === 1'b1) begin
      copy[write_index]    <= write_entry;
      written[write_index] <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (written[read_index] && read_entry !== copy[read_index]) begin
      $error("root pointer %0d reads %h, last written %h", read_index, read_entry, copy[read_index]);
    end
  end

endmodule

// STATUS CROSSING
// The check starts at the second edge of a reset, because a reset that is
// low from time zero clears the load only at the first edge.
module rpe_status_monitor (
  input logic clk_core,
  input logic core_link_rst_n,
  input logic snapshot_load
);

  logic reset_seen = 1'b0;                // reset low at the last edge

  always @(posedge clk_core) begin
    if (reset_seen && core_link_rst_n === 1'b0 && snapshot_load !== 1'b0) begin
      $error("counter snapshot load %b while the status crossing is in reset", snapshot_load);
    end
    reset_seen <= core_link_rst_n === 1'b0;
  end

endmodule

// BINDS
bind RM_IHPSG13_2P_512x32_c2_bm_bist rpe_macro_clock_monitor u_clock_monitor (
  .A_CLK (A_CLK),
  .B_CLK (B_CLK)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rpe_macro_clock_monitor u_clock_monitor (
  .A_CLK (A_CLK),
  .B_CLK (B_CLK)
);

bind rpe_region_roots rpe_roots_monitor u_roots_monitor (
  .clk         (clk),
  .write       (write),
  .write_index (write_index),
  .write_entry (write_entry),
  .read_index  (read_index),
  .read_entry  (read_entry)
);

bind rpe_status_cdc rpe_status_monitor u_status_monitor (
  .clk_core        (clk_core),
  .core_link_rst_n (core_link_rst_n),
  .snapshot_load   (snapshot_load)
);
