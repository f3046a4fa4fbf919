// Backlog FIFO of 64 run tokens with clock-gated entries and up to two reads a cycle.
module rpe_backlog_fifo #(
  parameter int WIDTH = 30,
  parameter int READS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  output logic                        full,

  input  logic [1:0]                  pop,          // entries taken this cycle
  output logic [6:0]                  count,
  output logic [READS-1:0][WIDTH-1:0] head          // head[0] is the oldest entry
);

  localparam int DEPTH = 64;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  logic [WIDTH-1:0] entry [DEPTH];

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    rpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 6'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(push);
      read_pointer  <= read_pointer + 6'(pop);
      count         <= count + 7'(push) - 7'(pop);
    end
  end

  assign full = count[6];

  // READ PORTS
  if (READS == 1) begin : g_one
    assign head[0] = entry[read_pointer];
  end else begin : g_two
    // Even and odd entries sit in separate banks, so the two oldest entries
    // come from one 32-way mux each instead of two 64-way muxes.
    logic [4:0]       even_index;
    logic [4:0]       odd_index;
    logic [WIDTH-1:0] even_data;
    logic [WIDTH-1:0] odd_data;

    assign even_index = read_pointer[5:1] + 5'(read_pointer[0]);
    assign odd_index  = read_pointer[5:1];
    assign even_data  = entry[{even_index, 1'b0}];
    assign odd_data   = entry[{odd_index, 1'b1}];
    assign head[0]    = read_pointer[0] ? odd_data : even_data;
    assign head[1]    = read_pointer[0] ? even_data : odd_data;
  end

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  // The reset only disables the checks, it reaches no flop here.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) 7'(pop) <= count);
  // verilator lint_on SYNCASYNCNET

endmodule
