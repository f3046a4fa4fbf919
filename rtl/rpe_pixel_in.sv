// Pixel input stage with skid buffer, beat and row counters and frame checks.
module rpe_pixel_in
  import rpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // pixel port
  input  logic          pix_valid,
  output logic          pix_ready,
  input  logic [31:0]   pix_data,
  input  logic          pix_sof,
  input  logic          pix_eol,

  // committed set from the register side
  input  config_t       core_set,
  input  logic          core_set_valid,

  // frame configuration to the back end
  output logic          frame_config_valid,
  output frame_config_t frame_config,
  input  logic          frame_config_ready,

  // beats to the gradient stage
  input  logic          advance,
  output logic          beat_valid,
  output logic          beat_close,           // ends the open frame, no pixels
  output logic [31:0]   beat_pixels,
  output logic [7:0]    beat_neighbour,       // last pixel of the previous beat of the row
  output logic [9:0]    beat_index,           // beat in row, or beats of the open row for a close
  output logic          beat_frame_first,
  output logic          beat_row_zero,
  output logic          beat_row_last,
  output logic          beat_tile_row_last,   // valid with beat_row_last
  output logic          beat_frame_last,
  output logic [7:0]    beat_threshold,
  output logic [3:0]    beat_min_run,
  output logic [7:0]    beat_module_init,

  // status pulses
  output logic          frame_ended,
  output logic          sof_error,
  output logic          eol_error
);

  // beats the skid buffer may hold, one entry of the four left unused
  localparam int SKID_LIMIT = 3;

  // INPUT REGISTER
  // The pins go straight into flops. A captured beat counts only if
  // pix_ready was high in the cycle it was sampled.
  logic        in_valid;
  logic        in_taken;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_push;
  config_t     in_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_taken <= pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
    in_sof  <= pix_sof;
    in_eol  <= pix_eol;
    in_set  <= core_set;
  end

  assign in_push = in_valid && in_taken;

  // SKID BUFFER
  // Each beat keeps the committed set of its transfer cycle, because a beat can wait here for many cycles while a
  // commit reaches the core. The set of a frame's first beat is the frame's.
  logic [3:0][33:0] skid;
  config_t [3:0] skid_set;
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_sof;
  logic        head_eol;
  config_t     head_set;

  assign head_valid = skid_count != 2'd0;
  assign {head_sof, head_eol, head_data} = skid[skid_read];
  assign head_set = skid_set[skid_read];

  always_ff @(posedge clk) begin
    if (in_push) begin
      skid[skid_write]     <= {in_sof, in_eol, in_data};
      skid_set[skid_write] <= in_set;
    end
  end

  assign skid_count_next = skid_count + 2'(in_push) - 2'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read  <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 2'd0;
      pix_ready  <= 1'b0;
    end else begin
      skid_write <= skid_write + 2'(in_push);
      skid_read  <= skid_read + 2'(skid_pop);
      skid_count <= skid_count_next;
      // a beat may already be on its way for every cycle that pix_ready was high
      pix_ready  <= core_set_valid && ((3'(skid_count_next) + 3'(pix_ready)) < 3'(SKID_LIMIT));
    end
  end

  // FRAME STATE
  logic          frame_open;
  logic [6:0]    frame_width;
  logic [11:0]   frame_height;
  logic [7:0]    frame_threshold;
  logic [3:0]    frame_min_run;
  logic [7:0]    frame_module_init;
  logic [9:0]    column;
  logic [11:0]   row;
  logic [3:0]    frame_number;
  logic [7:0]    previous_pixel;

  // FRAME CONFIGURATION FIFO
  frame_config_t [1:0] config_fifo;
  logic          config_read;
  logic          config_write;
  logic [1:0]    config_count;
  logic          config_push;
  logic          config_pop;
  frame_config_t config_entry;

  // BEAT CLASSIFICATION
  logic [6:0]  active_width;
  logic [11:0] active_height;
  logic [7:0]  active_threshold;
  logic [3:0]  active_min_run;
  logic [7:0]  active_module_init;
  logic [9:0]  active_column;
  logic [11:0] active_row;
  logic        misplaced_sof;
  logic        frame_start;
  logic        in_frame;
  logic        take_beat;
  logic        drop_beat;
  logic        at_row_end;
  logic        row_end;
  logic        short_row;
  logic        missing_eol;
  logic        last_row;
  logic        frame_end;

  assign misplaced_sof = head_valid && head_sof && frame_open;
  assign frame_start   = head_valid && head_sof && !frame_open && (config_count != 2'd2);
  assign in_frame      = head_valid && !head_sof && frame_open;
  assign drop_beat     = head_valid && !head_sof && !frame_open;
  assign take_beat     = frame_start || in_frame;

  assign active_width       = frame_open ? frame_width : head_set.width_tiles_m1;
  assign active_height      = frame_open ? frame_height : head_set.height_m1;
  assign active_threshold   = frame_open ? frame_threshold : head_set.gradient_threshold;
  assign active_min_run     = frame_open ? frame_min_run : head_set.min_run;
  assign active_module_init = frame_open ? frame_module_init : head_set.module_init;
  assign active_column = frame_open ? column : 10'd0;
  assign active_row    = frame_open ? row : 12'd0;

  assign at_row_end  = active_column == {active_width, 3'b111};
  assign row_end     = head_eol || at_row_end;
  assign short_row   = head_eol && !at_row_end;
  assign missing_eol = !head_eol && at_row_end;
  assign last_row    = active_row == active_height;
  assign frame_end   = short_row || missing_eol || (last_row && row_end);

  assign skid_pop = advance && (take_beat || drop_beat);

  // FRAME COUNTERS
  logic frame_clk;

  rpe_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (advance && frame_start),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // set of the frame's first beat
  always_ff @(posedge frame_clk) begin
    if (advance && frame_start) begin
      frame_width       <= head_set.width_tiles_m1;
      frame_height      <= head_set.height_m1;
      frame_threshold   <= head_set.gradient_threshold;
      frame_min_run     <= head_set.min_run;
      frame_module_init <= head_set.module_init;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open     <= 1'b0;
      column         <= 10'd0;
      row            <= 12'd0;
      frame_number   <= 4'd0;
      previous_pixel <= 8'd0;
    end else if (advance) begin
      if (misplaced_sof) begin
        frame_open <= 1'b0;
      end else if (take_beat) begin
        previous_pixel <= head_data[31:24];
        if (frame_start) begin
          frame_number <= frame_number + 4'd1;
        end
        if (frame_end) begin
          frame_open <= 1'b0;
          column     <= 10'd0;
          row        <= 12'd0;
        end else if (row_end) begin
          frame_open <= 1'b1;
          column     <= 10'd0;
          row        <= active_row + 12'd1;
        end else begin
          frame_open <= 1'b1;
          column     <= active_column + 10'd1;
          row        <= active_row;
        end
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid         <= 1'b0;
      beat_close         <= 1'b0;
      beat_frame_first   <= 1'b0;
      beat_row_zero      <= 1'b0;
      beat_row_last      <= 1'b0;
      beat_tile_row_last <= 1'b0;
      beat_frame_last    <= 1'b0;
      beat_index         <= 10'd0;
      beat_threshold     <= 8'd0;
      beat_min_run       <= 4'd0;
      beat_module_init   <= 8'd0;
      frame_ended        <= 1'b0;
      sof_error          <= 1'b0;
      eol_error          <= 1'b0;
    end else begin
      frame_ended <= advance && (misplaced_sof || (take_beat && frame_end));
      sof_error   <= advance && misplaced_sof;
      eol_error   <= advance && take_beat && (short_row || missing_eol);
      if (advance) begin
        beat_valid         <= misplaced_sof || take_beat;
        beat_close         <= misplaced_sof;
        beat_frame_first   <= !misplaced_sof && frame_start;
        beat_row_zero      <= active_row == 12'd0;
        beat_row_last      <= misplaced_sof || row_end;
        beat_tile_row_last <= misplaced_sof || (row_end && (frame_end || (active_row[4:0] == 5'd31)));
        beat_frame_last    <= misplaced_sof || frame_end;
        beat_index         <= active_column;
        beat_threshold     <= active_threshold;
        beat_min_run       <= active_min_run;
        beat_module_init   <= active_module_init;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_pixels    <= head_data;
      beat_neighbour <= previous_pixel;
    end
  end

  // FRAME CONFIGURATION FIFO
  assign config_push  = advance && frame_start;
  assign config_pop   = frame_config_valid && frame_config_ready;
  assign config_entry = '{
    frame:             frame_number,
    width_tiles_m1:    head_set.width_tiles_m1,
    module_init:       head_set.module_init,
    density_threshold: head_set.density_threshold,
    corner_threshold:  head_set.corner_threshold,
    noise_threshold:   head_set.noise_threshold
  };

  always_ff @(posedge clk) begin
    if (config_push) begin
      config_fifo[config_write] <= config_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_read  <= 1'b0;
      config_write <= 1'b0;
      config_count <= 2'd0;
    end else begin
      if (config_push) begin
        config_write <= !config_write;
      end
      if (config_pop) begin
        config_read <= !config_read;
      end
      config_count <= config_count + 2'(config_push) - 2'(config_pop);
    end
  end

  assign frame_config_valid = config_count != 2'd0;
  assign frame_config       = config_fifo[config_read];

endmodule
