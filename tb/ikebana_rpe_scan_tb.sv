// Shift-mode flush of every scan chain in the stitched netlist.
`timescale 1ns/1ps
module ikebana_rpe_scan_tb;

  localparam int CHAINS = 8;
  localparam int LENGTH_LIMIT = 4096;
  localparam int MARGIN = 64;             // pattern bits beyond the chain length
  localparam real PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        pix_ready;
  logic        prop_tvalid;
  logic [63:0] prop_tdata;
  logic        prop_tlast;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  int   chain_length [CHAINS];
  int   pattern_length [CHAINS];
  bit   pattern [CHAINS][2 * LENGTH_LIMIT];
  logic observed [CHAINS][4 * LENGTH_LIMIT];
  int   cycles;
  int   faults = 0;

  // Resets stay high, because scan_mode takes them straight to the flops and bypasses the synchronizers.
  ikebana_rpe dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (1'b1),
    .rst_reg_n   (1'b1),
    .pix_valid   (1'b0),
    .pix_ready   (pix_ready),
    .pix_data    (32'd0),
    .pix_sof     (1'b0),
    .pix_eol     (1'b0),
    .prop_tvalid (prop_tvalid),
    .prop_tready (1'b1),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Mismatches of the returned stream against the pattern at one lag and polarity
  function automatic int mismatches(input int chain, input int lag, input bit inverted);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
      if (observed[chain][bit_index + lag] !== (pattern[chain][bit_index] ^ inverted))
        count++;
    end
    return count;
  endfunction

  function automatic int first_mismatch(input int chain, input int lag, input bit inverted);
    for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
      if (observed[chain][bit_index + lag] !== (pattern[chain][bit_index] ^ inverted))
        return bit_index;
    end
    return -1;
  endfunction

  task automatic chain_fault(input string reason);
    faults++;
    $display("SCAN FAULT %s", reason);
  endtask

  initial begin
    int longest;
    logic [15:0] lfsr;

    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL no +chain_length_%0d", chain);
        $fatal(1, "missing chain length");
      end
      if (chain_length[chain] < 1 || chain_length[chain] > LENGTH_LIMIT) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", chain, chain_length[chain], LENGTH_LIMIT);
        $fatal(1, "bad chain length");
      end
      pattern_length[chain] = chain_length[chain] + MARGIN;
      if (pattern_length[chain] > longest)
        longest = pattern_length[chain];
    end

    // Each chain gets its own seed, so a chain that picks up a neighbour's stream is caught.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end

    // SHIFT
    // Each cycle samples scan_out before the edge, so a bit driven in cycle n returns in cycle n plus the length.
    cycles = 2 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_length[chain] ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_reg = 1'b0;
      #(PERIOD / 4);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int found_lag;
      bit found_inverted;
      lag = chain_length[chain];
      if (mismatches(chain, lag, 1'b0) == 0) begin
        $display("chain %0d: %0d flops, pattern returned true", chain, lag);
      end
      else if (mismatches(chain, lag, 1'b1) == 0) begin
        $display("chain %0d: %0d flops, pattern returned inverted", chain, lag);
      end
      else begin
        found_lag = -1;
        found_inverted = 1'b0;
        for (int candidate = 1; candidate + pattern_length[chain] <= cycles && found_lag < 0; candidate++) begin
          if (mismatches(chain, candidate, 1'b0) == 0) begin
            found_lag = candidate;
            found_inverted = 1'b0;
          end
          else if (mismatches(chain, candidate, 1'b1) == 0) begin
            found_lag = candidate;
            found_inverted = 1'b1;
          end
        end
        if (found_lag >= 0)
          chain_fault($sformatf("chain %0d returns the pattern %s after %0d cycles, where its length is %0d",
                                chain, found_inverted ? "inverted" : "true", found_lag, lag));
        else
          chain_fault($sformatf("chain %0d never returns the pattern: at %0d cycles bit %0d of %0d differs, %0d of them in all",
                                chain, lag, first_mismatch(chain, lag, 1'b0), pattern_length[chain], mismatches(chain, lag, 1'b0)));
      end
    end

    if (faults == 0) begin
      $display("SCAN PASS: %0d chains flushed in %0d cycles", CHAINS, cycles);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", faults, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
