// Single-port 512x64 SRAM with registered read data.
module rpe_sram_sp512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  // kept where revision A never reads the bank, so both revisions place the same macros
  (* keep *)
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h0),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // macro output holds until the next read, so the register loads every cycle
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
