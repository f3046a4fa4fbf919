// Horizontal gradient of one lane against the threshold, registered.
module rpe_gradient (
  input  logic       clk,
  input  logic       advance,
  input  logic [7:0] pixel,
  input  logic [7:0] neighbour,     // pixel to the left
  input  logic       row_start,     // pixel 0 of a row, which has no left neighbour
  input  logic [7:0] threshold,
  output logic       up,            // g > T
  output logic       down           // g < -T
);

  logic signed [9:0] current;
  logic signed [9:0] left;
  logic signed [9:0] limit;
  logic signed [9:0] gradient;
  logic              rise;
  logic              fall;

  assign current  = {2'b00, pixel};
  assign left     = {2'b00, neighbour};
  assign limit    = {2'b00, threshold};
  assign gradient = current - left;
  assign rise     = gradient > limit;
  assign fall     = gradient < -limit;

  // the first pixel of a row takes its polarity from its own brightness
  always_ff @(posedge clk) begin
    if (advance) begin
      up   <= row_start ? pixel[7] : rise;
      down <= row_start ? !pixel[7] : fall;
    end
  end

endmodule
