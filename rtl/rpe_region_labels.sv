// Region labels of one tile row and the leftmost-column flags of the row before, as shift registers.
module rpe_region_labels (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [3:0]      length_blocks,     // blocks of eight columns in use, less one

  // LABEL ROW
  input  logic            cell_shift,
  input  logic [7:0]      cell_in,           // valid bit and label of the column entering at the tail
  output logic [3:0][7:0] cell_tap,          // the four columns nearest the head

  // LEFTMOST COLUMNS OF THE PREVIOUS ROW
  input  logic            first_shift,
  input  logic            first_in,
  output logic            first_out
);

  localparam int COLUMNS = 128;

  logic [7:0]         cells [COLUMNS];
  logic [COLUMNS-1:0] first;
  logic               cell_clk;
  logic               first_clk;

  rpe_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_shift),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  rpe_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_shift),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  // SHIFT TOWARD THE HEAD
  // The tail sits at the end of the last block of eight in use, so a narrow
  // row turns in about as many shifts as it has columns.
  always_ff @(posedge cell_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (i % 8 == 7 && length_blocks == 4'(i / 8)) begin
        cells[i] <= cell_in;
      end else if (i < COLUMNS - 1) begin
        cells[i] <= cells[i + 1];
      end
    end
  end

  always_ff @(posedge first_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (i % 8 == 7 && length_blocks == 4'(i / 8)) begin
        first[i] <= first_in;
      end else if (i < COLUMNS - 1) begin
        first[i] <= first[i + 1];
      end
    end
  end

  assign cell_tap[0] = cells[0];
  assign cell_tap[1] = cells[1];
  assign cell_tap[2] = cells[2];
  assign cell_tap[3] = cells[3];
  assign first_out   = first[0];

endmodule
