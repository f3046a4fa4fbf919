// Four-state check that no control output of the engine is unknown once reset has acted.
`timescale 1ns/1ps
module ikebana_rpe_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = 32'd0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        prop_tvalid;
  logic        prop_tready = 1'b1;
  logic [63:0] prop_tdata;
  logic        prop_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;
  bit          judged = 1'b0;
  int          faults = 0;
  int          samples = 0;

  ikebana_rpe dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .prop_tvalid (prop_tvalid),
    .prop_tready (prop_tready),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #4.3475 clk_core = !clk_core;
  always #10.0 clk_reg = !clk_reg;

  // CONTROL OUTPUTS
  always @(posedge clk_core) begin
    if (judged) begin
      samples++;
      if ($isunknown({pix_ready, prop_tvalid})) begin
        faults++;
        $display("unknown core output at %0.1f ns: pix_ready %b prop_tvalid %b", $realtime, pix_ready, prop_tvalid);
      end
      if (prop_tvalid === 1'b1 && $isunknown(prop_tlast)) begin
        faults++;
        $display("unknown prop_tlast with prop_tvalid at %0.1f ns", $realtime);
      end
    end
  end

  always @(posedge clk_reg) begin
    if (judged) begin
      samples++;
      if ($isunknown({reg_ack, reg_irq, reg_rdata, scan_out})) begin
        faults++;
        $display("unknown register output at %0.1f ns: reg_ack %b reg_irq %b reg_rdata %h", $realtime, reg_ack, reg_irq, reg_rdata);
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #40;
    judged = 1'b1;
    #160;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk_core);

    // one read of ID, then idle
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_addr = 8'h00;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    if (reg_rdata !== 32'h52504541 && reg_rdata !== 32'h52504542) begin
      faults++;
      $display("ID reads %h", reg_rdata);
    end
    #1;
    reg_req = 1'b0;
    repeat (100) @(posedge clk_reg);

    if (faults == 0 && samples > 0)
      $display("XCHECK PASS: %0d samples, no unknown control output after reset", samples);
    else
      $error("XCHECK FAIL: %0d unknown samples of %0d", faults, samples);
    $finish;
  end

endmodule
