// Register file on clk_reg with the request/acknowledge port.
module rpe_regs
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // no register field reaches above bit 11
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // configuration and commit
  output config_t     config_values,
  output logic        commit_start,
  input  logic        commit_pending,

  // status from the core
  input  logic        core_in_reset,
  input  logic [2:0]  events,              // frame ended, sof error, eol error
  input  logic [15:0] frames,
  input  logic [15:0] sof_errors,
  input  logic [15:0] eol_errors,
  input  logic [15:0] proposals
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_COMMIT     = 8'h01;
  localparam logic [7:0] ADDR_WIDTH      = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT     = 8'h03;
  localparam logic [7:0] ADDR_GRADIENT   = 8'h04;
  localparam logic [7:0] ADDR_MIN_RUN    = 8'h05;
  localparam logic [7:0] ADDR_MODULE     = 8'h06;
  localparam logic [7:0] ADDR_DENSITY    = 8'h07;
  localparam logic [7:0] ADDR_CORNER     = 8'h08;
  localparam logic [7:0] ADDR_NOISE      = 8'h09;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_EVENTS     = 8'h11;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h12;
  localparam logic [7:0] ADDR_FRAMES     = 8'h13;
  localparam logic [7:0] ADDR_ERRORS     = 8'h14;
  localparam logic [7:0] ADDR_PROPOSALS  = 8'h15;

`ifdef RPE_REV_B
  localparam logic [31:0] ID_VALUE = 32'h5250_4542;
`else
  localparam logic [31:0] ID_VALUE = 32'h5250_4541;
`endif

  // TRANSFER DECODE
  logic transfer;
  logic write;
  logic read;

  assign transfer = reg_req && !reg_ack;
  assign write    = transfer && reg_we;
  assign read     = transfer && !reg_we;

  assign commit_start = write && (reg_addr == ADDR_COMMIT) && reg_wdata[0] && !commit_pending;

  // CONFIGURATION REGISTERS
  config_t    config_q;
  logic [2:0] events_q;
  logic [2:0] events_d;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_enable_d;
  logic [2:0] events_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CONFIG_RESET;
    end else if (write) begin
      case (reg_addr)
        ADDR_WIDTH:    config_q.width_tiles_m1     <= reg_wdata[6:0];
        ADDR_HEIGHT:   config_q.height_m1          <= reg_wdata[11:0];
        ADDR_GRADIENT: config_q.gradient_threshold <= reg_wdata[7:0];
        ADDR_MIN_RUN:  config_q.min_run            <= (reg_wdata[3:0] < 4'd4) ? 4'd4 : reg_wdata[3:0];
        ADDR_MODULE:   config_q.module_init        <= (reg_wdata[7:0] < 8'd4) ? 8'd4 : reg_wdata[7:0];
        ADDR_DENSITY:  config_q.density_threshold  <= (reg_wdata[9:0] == 10'd0) ? 10'd1 : reg_wdata[9:0];
        ADDR_CORNER:   config_q.corner_threshold   <= reg_wdata[7:0];
        ADDR_NOISE:    config_q.noise_threshold    <= reg_wdata[7:0];
        default:       ;
      endcase
    end
  end

  assign config_values = config_q;

  // EVENTS AND INTERRUPT
  // A new event wins over a write of 1 to its bit in the same cycle.
  assign events_clear = (write && (reg_addr == ADDR_EVENTS)) ? reg_wdata[2:0] : 3'b000;
  assign events_d     = (events_q & ~events_clear) | events;
  assign irq_enable_d = (write && (reg_addr == ADDR_IRQ_ENABLE)) ? reg_wdata[2:0] : irq_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q     <= 3'b000;
      irq_enable_q <= 3'b000;
      reg_irq      <= 1'b0;
    end else begin
      events_q     <= events_d;
      irq_enable_q <= irq_enable_d;
      reg_irq      <= |(events_d & irq_enable_d);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    case (reg_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_COMMIT:     read_value = {31'h0, commit_pending};
      ADDR_WIDTH:      read_value = {25'h0, config_q.width_tiles_m1};
      ADDR_HEIGHT:     read_value = {20'h0, config_q.height_m1};
      ADDR_GRADIENT:   read_value = {24'h0, config_q.gradient_threshold};
      ADDR_MIN_RUN:    read_value = {28'h0, config_q.min_run};
      ADDR_MODULE:     read_value = {24'h0, config_q.module_init};
      ADDR_DENSITY:    read_value = {22'h0, config_q.density_threshold};
      ADDR_CORNER:     read_value = {24'h0, config_q.corner_threshold};
      ADDR_NOISE:      read_value = {24'h0, config_q.noise_threshold};
      ADDR_STATUS:     read_value = {30'h0, commit_pending, core_in_reset};
      ADDR_EVENTS:     read_value = {29'h0, events_q};
      ADDR_IRQ_ENABLE: read_value = {29'h0, irq_enable_q};
      ADDR_FRAMES:     read_value = {16'h0, frames};
      ADDR_ERRORS:     read_value = {eol_errors, sof_errors};
      ADDR_PROPOSALS:  read_value = {16'h0, proposals};
      default:         read_value = 32'h0;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      reg_ack   <= transfer;
      reg_rdata <= read ? read_value : 32'h0;
    end
  end

endmodule
