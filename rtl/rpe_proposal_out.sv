// Proposal FIFO in two SRAM banks with a register slice in front of the port.
module rpe_proposal_out
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // proposals from the merge
  input  logic        proposal_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // its top reserved bit is replaced by proposal_last
  input  proposal_t   proposal,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        proposal_last,
  output logic        proposal_ready,

  // AXI4-Stream port
  output logic        prop_tvalid,
  input  logic        prop_tready,
  output logic [63:0] prop_tdata,
  output logic        prop_tlast,

  output logic        proposal_sent
);

  localparam int PREFETCH_DEPTH = 4;

  // FIFO POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic [8:0] stored_next;
  logic       push;
  logic       issue;
  logic [1:0] reads_in_flight;    // reads of the last two cycles
  logic [2:0] prefetch_count;

  assign push        = proposal_valid && proposal_ready;
  assign issue       = (stored != 9'd0) &&
                       ((3'(prefetch_count) + 3'(reads_in_flight[0]) + 3'(reads_in_flight[1])) < 3'(PREFETCH_DEPTH));
  assign stored_next = stored + 9'(push) - 9'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= 8'd0;
      read_pointer    <= 8'd0;
      stored          <= 9'd0;
      reads_in_flight <= 2'b00;
      proposal_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored          <= stored_next;
      reads_in_flight <= {reads_in_flight[0], issue};
      proposal_ready  <= stored_next != 9'd256;
    end
  end

  // FIFO BANKS
  // Bit 63 of the word is reserved in the proposal and carries proposal_last.
  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {proposal_last, proposal[62:0]};

  rpe_sram_tp256x32 u_bank_low (
    .clk     (clk),
    .rd_en   (issue),
    .rd_addr (read_pointer),
    .rd_data (read_word[31:0]),
    .wr_en   (push),
    .wr_addr (write_pointer),
    .wr_data (write_word[31:0])
  );

  rpe_sram_tp256x32 u_bank_high (
    .clk     (clk),
    .rd_en   (issue),
    .rd_addr (read_pointer),
    .rd_data (read_word[63:32]),
    .wr_en   (push),
    .wr_addr (write_pointer),
    .wr_data (write_word[63:32])
  );

  // PREFETCH QUEUE
  logic [PREFETCH_DEPTH-1:0][63:0] prefetch;
  logic [1:0]  prefetch_read;
  logic [1:0]  prefetch_write;
  logic        prefetch_push;
  logic        prefetch_pop;
  logic        slice_load;

  assign prefetch_push = reads_in_flight[1];
  assign slice_load    = (!prop_tvalid || prop_tready) && (prefetch_count != 3'd0);
  assign prefetch_pop  = slice_load;

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch[prefetch_write] <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read  <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      prefetch_write <= prefetch_write + 2'(prefetch_push);
      prefetch_read  <= prefetch_read + 2'(prefetch_pop);
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(prefetch_pop);
    end
  end

  // OUTPUT SLICE
  logic [62:0] slice_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop_tvalid   <= 1'b0;
      prop_tlast    <= 1'b0;
      proposal_sent <= 1'b0;
    end else begin
      proposal_sent <= prop_tvalid && prop_tready;
      if (slice_load) begin
        prop_tvalid <= 1'b1;
        prop_tlast  <= prefetch[prefetch_read][63];
      end else if (prop_tready) begin
        prop_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_data <= 63'h0;
    end else if (slice_load) begin
      slice_data <= prefetch[prefetch_read][62:0];
    end
  end

  assign prop_tdata = {1'b0, slice_data};

endmodule
