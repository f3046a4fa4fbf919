// Free bitmap of the region table and the next entry to allocate.
module rpe_region_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,              // allocate entry_label this cycle
  input  logic       release_valid,
  input  logic [7:0] release_label,
  output logic [7:0] entry_label,
  output logic       entry_valid,
  output logic       all_free
);

  // The reserved entry is cleared from the bitmap when it is reserved, so the
  // search needs no mask and a take only reserves the next candidate.
  logic [255:0] free_bits;
  logic [7:0]   found_label;
  logic         found_valid;
  logic         reserve;

  // FIRST FREE ENTRY
  always_comb begin
    logic       any [256];
    logic [7:0] index [256];
    for (int i = 0; i < 256; i++) begin
      any[i]   = free_bits[i];
      index[i] = 8'd0;
    end
    for (int level = 1; level <= 8; level++) begin
      for (int j = 0; j < (256 >> level); j++) begin
        index[j] = any[2 * j] ? index[2 * j] : (index[2 * j + 1] | 8'(1 << (level - 1)));
        any[j]   = any[2 * j] | any[2 * j + 1];
      end
    end
    found_label = index[0];
    found_valid = any[0];
  end

  assign reserve = take || !entry_valid;

  // BITMAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else begin
      if (reserve && found_valid) begin
        free_bits[found_label] <= 1'b0;
      end
      if (release_valid) begin
        free_bits[release_label] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_label <= 8'd0;
      entry_valid <= 1'b0;
    end else if (reserve) begin
      entry_label <= found_label;
      entry_valid <= found_valid;
    end
  end

  always_comb begin
    logic [255:0] held;
    held = free_bits;
    if (entry_valid) begin
      held[entry_label] = 1'b1;
    end
    all_free = &held;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !release_valid || (!free_bits[release_label] && !(entry_valid && entry_label == release_label)));

endmodule
