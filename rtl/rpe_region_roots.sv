// Root pointers of the previous row's regions, reused for the resolved labels of the current row.
module rpe_region_roots (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write,
  input  logic [6:0] write_index,
  input  logic [7:0] write_entry,
  input  logic [6:0] read_index,
  output logic [7:0] read_entry
);

  localparam int ENTRIES = 128;

  logic [7:0] entries [ENTRIES];

  // One clock gate an entry, so a write needs no multiplexer in front of the flops.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry;

    rpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 7'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entries[i] = entry;
  end

  assign read_entry = entries[read_index];

endmodule
