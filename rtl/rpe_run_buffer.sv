// Two single-port run-buffer banks used in turn by the rows.
module rpe_run_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] bank_data [2];
  logic [1:0]  read_bank_delay;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && (write_bank == 1'(b));
    assign bank_read  = read && (read_bank == 1'(b));

    rpe_sram_sp512x64 u_bank (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[0], read ? read_bank : read_bank_delay[0]};
    end
  end

  assign read_data = bank_data[read_bank_delay[1]];

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  // The reset only disables the check, it reaches no flop here.
  assert property (@(posedge clk) disable iff (!rst_n) !(write && read && write_bank == read_bank));
  // verilator lint_on SYNCASYNCNET

endmodule
