// Ikebana-RPE barcode region proposal engine.
module ikebana_rpe
  import rpe_pkg::*;
#(
  parameter int ASSOC_LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // proposal stream
  output logic        prop_tvalid,
  input  logic        prop_tready,
  output logic [63:0] prop_tdata,
  output logic        prop_tlast,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */  // the chains are stitched after synthesis
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'h00;

  // RESETS
  // Each domain has its own synchronizer and a plain two-flop copy of the
  // other domain's reset, which holds its end of every crossing cleared.
  // The copies have no reset of their own, so they show the other domain's
  // state from the first cycle after a local release.
  /* verilator lint_off SYNCASYNCNET */  // each reset is also sampled as data by the other domain's copy
  logic core_rst_n;
  logic reg_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_copy_in_reg;
  logic reg_copy_in_core;
  logic core_link_rst_n;
  logic reg_link_rst_n;

  rpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rpe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  rpe_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_copy (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_copy_in_reg)
  );

  rpe_sync #(.WIDTH(1), .STAGES(2)) u_reg_reset_copy (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_copy_in_core)
  );

  // in scan test the copies are bypassed like the synchronizers
  assign reg_link_rst_n  = reg_rst_n && (core_copy_in_reg || scan_mode);
  assign core_link_rst_n = core_rst_n && (reg_copy_in_core || scan_mode);

  // REGISTERS AND CROSSINGS
  config_t     config_values;
  config_t     core_set;
  logic        core_set_valid;
  logic        commit_start;
  logic        commit_pending;
  logic [2:0]  reg_events;
  logic [15:0] frames;
  logic [15:0] sof_errors;
  logic [15:0] eol_errors;
  logic [15:0] proposals;
  logic        frame_ended;
  logic        sof_error;
  logic        eol_error;
  logic        proposal_sent;

  rpe_regs u_regs (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .config_values  (config_values),
    .commit_start   (commit_start),
    .commit_pending (commit_pending),
    .core_in_reset  (!core_copy_in_reg),
    .events         (reg_events),
    .frames         (frames),
    .sof_errors     (sof_errors),
    .eol_errors     (eol_errors),
    .proposals      (proposals)
  );

  rpe_config_cdc u_config_cdc (
    .scan_en         (scan_en),
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .reg_link_rst_n  (reg_link_rst_n),
    .reg_link_up     (core_copy_in_reg),
    .config_values   (config_values),
    .commit_start    (commit_start),
    .commit_pending  (commit_pending),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .core_set        (core_set),
    .core_set_valid  (core_set_valid)
  );

  rpe_status_cdc u_status_cdc (
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_link_rst_n (core_link_rst_n),
    .frame_ended     (frame_ended),
    .sof_error       (sof_error),
    .eol_error       (eol_error),
    .proposal_sent   (proposal_sent),
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .reg_link_rst_n  (reg_link_rst_n),
    .events          (reg_events),
    .frames          (frames),
    .sof_errors      (sof_errors),
    .eol_errors      (eol_errors),
    .proposals       (proposals)
  );

  // PIXEL INPUT
  logic          advance;
  logic          frame_config_valid;
  frame_config_t frame_config;
  logic          frame_config_ready;
  logic          beat_valid;
  logic          beat_close;
  logic [31:0]   beat_pixels;
  logic [7:0]    beat_neighbour;
  logic [9:0]    beat_index;
  logic          beat_frame_first;
  logic          beat_row_zero;
  logic          beat_row_last;
  logic          beat_tile_row_last;
  logic          beat_frame_last;
  logic [7:0]    beat_threshold;
  logic [3:0]    beat_min_run;
  logic [7:0]    beat_module_init;

  rpe_pixel_in u_pixel_in (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .core_set           (core_set),
    .core_set_valid     (core_set_valid),
    .frame_config_valid (frame_config_valid),
    .frame_config       (frame_config),
    .frame_config_ready (frame_config_ready),
    .advance            (advance),
    .beat_valid         (beat_valid),
    .beat_close         (beat_close),
    .beat_pixels        (beat_pixels),
    .beat_neighbour     (beat_neighbour),
    .beat_index         (beat_index),
    .beat_frame_first   (beat_frame_first),
    .beat_row_zero      (beat_row_zero),
    .beat_row_last      (beat_row_last),
    .beat_tile_row_last (beat_tile_row_last),
    .beat_frame_last    (beat_frame_last),
    .beat_threshold     (beat_threshold),
    .beat_min_run       (beat_min_run),
    .beat_module_init   (beat_module_init),
    .frame_ended        (frame_ended),
    .sof_error          (sof_error),
    .eol_error          (eol_error)
  );

  // GRADIENT LANES
  logic [3:0] edge_up;
  logic [3:0] edge_down;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rpe_gradient u_gradient (
      .clk       (clk_core),
      .advance   (advance),
      .pixel     (beat_pixels[8*lane +: 8]),
      .neighbour ((lane == 0) ? beat_neighbour : beat_pixels[8*lane-8 +: 8]),
      .row_start ((lane == 0) && (beat_index == 10'd0)),
      .threshold (beat_threshold),
      .up        (edge_up[lane]),
      .down      (edge_down[lane])
    );
  end

  // RUN CODER
  logic         run_valid;
  run_token_t   run_token;
  logic         run_ready;
  logic         column_in_valid;
  logic         column_in_ready;
  logic [3:0]   column_in_polarity;
  logic [9:0]   column_in_index;
  logic         column_in_close;
  logic         column_in_frame_first;
  logic         column_in_row_zero;
  logic         column_in_row_last;
  logic         column_in_tile_row_last;
  logic         column_in_frame_last;
  logic [7:0]   column_in_module_init;

  rpe_run_coder u_run_coder (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .advance                 (advance),
    .beat_valid              (beat_valid),
    .beat_close              (beat_close),
    .beat_index              (beat_index),
    .beat_frame_first        (beat_frame_first),
    .beat_row_zero           (beat_row_zero),
    .beat_row_last           (beat_row_last),
    .beat_tile_row_last      (beat_tile_row_last),
    .beat_frame_last         (beat_frame_last),
    .beat_min_run            (beat_min_run),
    .beat_module_init        (beat_module_init),
    .edge_up                 (edge_up),
    .edge_down               (edge_down),
    .run_valid               (run_valid),
    .run_token               (run_token),
    .run_ready               (run_ready),
    .column_in_valid         (column_in_valid),
    .column_in_ready         (column_in_ready),
    .column_in_polarity      (column_in_polarity),
    .column_in_index         (column_in_index),
    .column_in_close         (column_in_close),
    .column_in_frame_first   (column_in_frame_first),
    .column_in_row_zero      (column_in_row_zero),
    .column_in_row_last      (column_in_row_last),
    .column_in_tile_row_last (column_in_tile_row_last),
    .column_in_frame_last    (column_in_frame_last),
    .column_in_module_init   (column_in_module_init)
  );

  // COLUMN TRACKER
  logic         column_valid;
  column_beat_t column_beat;
  logic         column_ready;

  rpe_column_tracker u_column_tracker (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .column_in_valid         (column_in_valid),
    .column_in_ready         (column_in_ready),
    .column_in_polarity      (column_in_polarity),
    .column_in_index         (column_in_index),
    .column_in_close         (column_in_close),
    .column_in_frame_first   (column_in_frame_first),
    .column_in_row_zero      (column_in_row_zero),
    .column_in_row_last      (column_in_row_last),
    .column_in_tile_row_last (column_in_tile_row_last),
    .column_in_frame_last    (column_in_frame_last),
    .column_in_module_init   (column_in_module_init),
    .column_valid            (column_valid),
    .column_beat             (column_beat),
    .column_ready            (column_ready)
  );

  // ASSOCIATION AND RUN BUFFER
  logic        buffer_write;
  logic        buffer_write_bank;
  logic [8:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        buffer_read;
  logic        buffer_read_bank;
  logic [8:0]  buffer_read_address;
  logic [63:0] buffer_read_data;
  logic        record_valid;
  logic        record_ready;
  logic        record_empty;
  logic        record_frame_first;
  logic        record_row_last;
  logic        record_frame_last;
  logic [6:0]  record_tile;
  logic [12:0] record_width;
  logic [7:0]  record_corners;
`ifdef RPE_REV_B
  logic        record_pair;
  logic [1:0]  record_angle;
`endif
  logic [6:0]  record_tile_row;
  logic        record_tile_row_last;

  rpe_assoc #(
    .ASSOC_LANES (ASSOC_LANES)
  ) u_assoc (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .run_valid            (run_valid),
    .run_token            (run_token),
    .run_ready            (run_ready),
    .buffer_write         (buffer_write),
    .buffer_write_bank    (buffer_write_bank),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read          (buffer_read),
    .buffer_read_bank     (buffer_read_bank),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_empty         (record_empty),
    .record_frame_first   (record_frame_first),
    .record_row_last      (record_row_last),
    .record_frame_last    (record_frame_last),
    .record_tile          (record_tile),
    .record_width         (record_width),
    .record_corners       (record_corners),
`ifdef RPE_REV_B
    .record_pair          (record_pair),
    .record_angle         (record_angle),
`endif
    .record_tile_row      (record_tile_row),
    .record_tile_row_last (record_tile_row_last)
  );

  rpe_run_buffer u_run_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .write         (buffer_write),
    .write_bank    (buffer_write_bank),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_bank     (buffer_read_bank),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // SCORER AND TILE STORE
  logic         row_update_valid;
  logic         row_update_ready;
  logic         row_update_end;
  logic         row_update_write;
  logic [6:0]   row_update_tile;
  logic [31:0]  row_update_counts;
`ifdef RPE_REV_B
  logic [15:0]  row_update_angles;
`endif
  tile_row_t    row_update_info;
  logic         column_update_valid;
  logic         column_update_ready;
  logic         column_update_end;
  logic         column_update_write;
  logic [6:0]   column_update_tile;
  logic [31:0]  column_update_counts;

  rpe_scorer u_scorer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_empty         (record_empty),
    .record_frame_first   (record_frame_first),
    .record_row_last      (record_row_last),
    .record_frame_last    (record_frame_last),
    .record_tile          (record_tile),
    .record_width         (record_width),
    .record_corners       (record_corners),
`ifdef RPE_REV_B
    .record_pair          (record_pair),
    .record_angle         (record_angle),
`endif
    .record_tile_row      (record_tile_row),
    .record_tile_row_last (record_tile_row_last),
    .frame_config_valid   (frame_config_valid),
    .frame_config         (frame_config),
    .frame_config_ready   (frame_config_ready),
    .column_valid         (column_valid),
    .column_beat          (column_beat),
    .column_ready         (column_ready),
    .row_update_valid     (row_update_valid),
    .row_update_ready     (row_update_ready),
    .row_update_end       (row_update_end),
    .row_update_write     (row_update_write),
    .row_update_tile      (row_update_tile),
    .row_update_counts    (row_update_counts),
`ifdef RPE_REV_B
    .row_update_angles    (row_update_angles),
`endif
    .row_update_info      (row_update_info),
    .column_update_valid  (column_update_valid),
    .column_update_ready  (column_update_ready),
    .column_update_end    (column_update_end),
    .column_update_write  (column_update_write),
    .column_update_tile   (column_update_tile),
    .column_update_counts (column_update_counts)
  );

  logic         merge_valid;
  tile_row_t    merge_row;
  logic         merge_half;
  logic         merge_done;
  logic         tile_read;
  logic [6:0]   tile_index;
  logic         tile_read_ready;
  logic         tile_valid;
  tile_record_t tile_record;

  rpe_tile_store u_tile_store (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .row_update_valid     (row_update_valid),
    .row_update_ready     (row_update_ready),
    .row_update_end       (row_update_end),
    .row_update_write     (row_update_write),
    .row_update_tile      (row_update_tile),
    .row_update_counts    (row_update_counts),
`ifdef RPE_REV_B
    .row_update_angles    (row_update_angles),
`endif
    .row_update_info      (row_update_info),
    .column_update_valid  (column_update_valid),
    .column_update_ready  (column_update_ready),
    .column_update_end    (column_update_end),
    .column_update_write  (column_update_write),
    .column_update_tile   (column_update_tile),
    .column_update_counts (column_update_counts),
    .merge_valid          (merge_valid),
    .merge_row            (merge_row),
    .merge_half           (merge_half),
    .merge_done           (merge_done),
    .tile_read            (tile_read),
    .tile_index           (tile_index),
    .tile_read_ready      (tile_read_ready),
    .tile_valid           (tile_valid),
    .tile_record          (tile_record)
  );

  // REGION MERGE AND PROPOSAL OUTPUT
  logic      proposal_valid;
  proposal_t proposal;
  logic      proposal_last;
  logic      proposal_ready;

  rpe_region_merge u_region_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .merge_valid     (merge_valid),
    .merge_row       (merge_row),
    .merge_half      (merge_half),
    .merge_done      (merge_done),
    .tile_read       (tile_read),
    .tile_index      (tile_index),
    .tile_read_ready (tile_read_ready),
    .tile_valid      (tile_valid),
    .tile_record     (tile_record),
    .proposal_valid  (proposal_valid),
    .proposal        (proposal),
    .proposal_last   (proposal_last),
    .proposal_ready  (proposal_ready)
  );

  rpe_proposal_out u_proposal_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .proposal_valid (proposal_valid),
    .proposal       (proposal),
    .proposal_last  (proposal_last),
    .proposal_ready (proposal_ready),
    .prop_tvalid    (prop_tvalid),
    .prop_tready    (prop_tready),
    .prop_tdata     (prop_tdata),
    .prop_tlast     (prop_tlast),
    .proposal_sent  (proposal_sent)
  );

endmodule
