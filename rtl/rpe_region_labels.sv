// Region labels of the previous and the current tile row, held in flops.
module rpe_region_labels (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,            // clock enable of the rows

  // PREVIOUS ROW LOOKUP
  input  logic [6:0] read_column,       // unused while scanning
  output logic [7:0] read_label,
  output logic [1:0] read_class,

  // CURRENT ROW WRITE
  input  logic       write_valid,
  input  logic [6:0] write_column,
  input  logic [7:0] write_label,
  input  logic [1:0] write_class,

  // MATCHES ON ONE LABEL
  input  logic [7:0] match_label,
  input  logic       mark,              // set the done bit of every previous column of match_label
  input  logic       relabel,           // give match_label's columns in both rows relabel_to
  input  logic [7:0] relabel_to,

  // SCAN OF THE PREVIOUS ROW
  input  logic       scanning,          // the lookup follows the leftmost pending column
  input  logic       pick,              // set the done bit of the leftmost pending column
  output logic       pending_any,
  input  logic       swap,              // current row becomes the previous row
  output logic       current_any
);

  localparam int COLUMNS = 128;

  logic                  gated_clk;
  logic [7:0]            previous_label [COLUMNS];
  logic [1:0]            previous_class [COLUMNS];
  logic [COLUMNS-1:0]    previous_done;
  logic [7:0]            current_label [COLUMNS];
  logic [1:0]            current_class [COLUMNS];

  rpe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // COMPARES
  logic [COLUMNS-1:0] previous_match;
  logic [COLUMNS-1:0] current_match;
  logic [COLUMNS-1:0] pending;
  logic [COLUMNS-1:0] current_valid;

  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      previous_match[i] = (previous_class[i] != 2'd0) && (previous_label[i] == match_label);
      current_match[i]  = (current_class[i] != 2'd0) && (current_label[i] == match_label);
      pending[i]        = (previous_class[i] != 2'd0) && !previous_done[i];
      current_valid[i]  = current_class[i] != 2'd0;
    end
  end

  assign pending_any = |pending;
  assign current_any = |current_valid;
  // LEFTMOST PENDING COLUMN
  logic [6:0] pick_column;

  always_comb begin
    logic       any [COLUMNS];
    logic [6:0] index [COLUMNS];
    for (int i = 0; i < COLUMNS; i++) begin
      any[i]   = pending[i];
      index[i] = 7'd0;
    end
    for (int level = 1; level <= 7; level++) begin
      for (int j = 0; j < (COLUMNS >> level); j++) begin
        index[j] = any[2 * j] ? index[2 * j] : (index[2 * j + 1] | 7'(1 << (level - 1)));
        any[j]   = any[2 * j] | any[2 * j + 1];
      end
    end
    pick_column = index[0];
  end

  // LOOKUP
  logic [6:0] lookup_column;

  assign lookup_column = scanning ? pick_column : read_column;
  assign read_label    = previous_label[lookup_column];
  assign read_class    = previous_class[lookup_column];

  // PREVIOUS ROW
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (swap) begin
        previous_label[i] <= current_label[i];
      end else if (relabel && previous_match[i]) begin
        previous_label[i] <= relabel_to;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COLUMNS; i++) begin
        previous_class[i] <= 2'd0;
      end
      previous_done <= '0;
    end else if (swap) begin
      for (int i = 0; i < COLUMNS; i++) begin
        previous_class[i] <= current_class[i];
      end
      previous_done <= '0;
    end else begin
      for (int i = 0; i < COLUMNS; i++) begin
        if ((mark && previous_match[i]) || (pick && pick_column == 7'(i))) begin
          previous_done[i] <= 1'b1;
        end
      end
    end
  end

  // CURRENT ROW
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      if (write_valid && write_column == 7'(i)) begin
        current_label[i] <= write_label;
      end else if (relabel && current_match[i]) begin
        current_label[i] <= relabel_to;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COLUMNS; i++) begin
        current_class[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < COLUMNS; i++) begin
        if (swap) begin
          current_class[i] <= 2'd0;
        end else if (write_valid && write_column == 7'(i)) begin
          current_class[i] <= write_class;
        end
      end
    end
  end

endmodule
