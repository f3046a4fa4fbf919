// Tile class and score from a tile record, in two register stages.
module rpe_region_classify
  import rpe_pkg::*;
(
  input  logic         clk,
  // lint_off reason: the reserved field holds angle bins only in revision B
  /* verilator lint_off UNUSEDSIGNAL */
  input  tile_record_t tile_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   density_threshold,
  input  logic [7:0]   corner_threshold,
  input  logic [7:0]   noise_threshold,
  output logic [1:0]   tile_class,
  output logic [7:0]   tile_score
);

  // STAGE 1: DENSITIES AND FLAGS
  logic [9:0] row_density;
  logic [9:0] column_density;
  logic       corner_high;
  logic       noise_low;

  always_ff @(posedge clk) begin
    row_density    <= 10'(tile_record.row_bin1) + 10'(tile_record.row_bin2) + 10'(tile_record.row_bin34);
    column_density <= 10'(tile_record.col_bin1) + 10'(tile_record.col_bin2) + 10'(tile_record.col_bin34);
    corner_high    <= tile_record.corners >= corner_threshold;
    noise_low      <= tile_record.col_out < noise_threshold;
  end

  // STAGE 2: CLASS AND SCORE
  logic       row_dense;
  logic       column_dense;
  logic [10:0] score_sum;

  assign row_dense    = row_density >= density_threshold;
  assign column_dense = column_density >= density_threshold;
  assign score_sum    = 11'(row_density) + 11'(column_density);

  always_ff @(posedge clk) begin
    if (row_dense && column_dense && corner_high) begin
      tile_class <= CLASS_2D;
    end else if ((row_dense || column_dense) && !corner_high && noise_low) begin
      tile_class <= CLASS_1D;
    end else begin
      tile_class <= CLASS_NONE;
    end
    tile_score <= (score_sum > 11'd255) ? 8'd255 : score_sum[7:0];
  end

endmodule
