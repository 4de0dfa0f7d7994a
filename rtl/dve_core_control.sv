// =============================================================================
// dve_core_control.sv       frame boundary, commit and status on clk
// =============================================================================

module dve_core_control (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  commit_request,
  output logic                  commit_acknowledge,
  input  dve_pkg::dve_config_t  shadow,
  output dve_pkg::dve_config_t  configuration,
  output dve_pkg::dve_texture_t texture,

  input  logic                  take,
  input  logic                  take_sof,
  input  logic                  take_eof,
  input  logic                  pipeline_busy,
  input  logic                  cache_empty,
  input  logic                  sweep_busy,
  input  logic                  frame_sweep,
  output logic                  block,

  input  logic                  fill_issued,
  output logic                  status_request,
  input  logic                  status_acknowledge,
  output logic [31:0]           status_data
);

  import dve_pkg::*;

  // ---------------------------------------------------------------------------
  // Frame boundary
  // ---------------------------------------------------------------------------

  logic in_frame;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
    end else if (take) begin
      if (take_eof) begin
        in_frame <= 1'b0;
      end else if (take_sof) begin
        in_frame <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  logic commit_request_sync;
  logic commit_pending;
  logic drained;
  logic copy;

  dve_sync2 u_commit_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (commit_request),
    .q       (commit_request_sync)
  );

  assign commit_pending = commit_request_sync && !commit_acknowledge;
  assign block = commit_pending && !in_frame;
  assign drained = !pipeline_busy && cache_empty && !sweep_busy;
  assign copy = block && drained;

  // The copy is registered before it reaches the several hundred enables of
  // the working configuration. The acknowledge waits for the registered copy,
  // so the copy repeats once while the shadow registers are still held.
  logic load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load <= 1'b0;
    end else begin
      load <= copy;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_acknowledge <= 1'b0;
    end else if (load) begin
      commit_acknowledge <= 1'b1;
    end else if (!commit_request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // The shadow registers are stable while the request is high, so they are
  // copied across the clock boundary without synchronizers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      configuration <= '0;
    end else if (load) begin
      configuration <= shadow;
    end
  end

  // ---------------------------------------------------------------------------
  // Texture sizes
  // ---------------------------------------------------------------------------

  logic [9:0] width_clamped;
  logic [8:0] height_clamped;

  assign width_clamped = configuration.width4 == 10'd0 ? 10'd1
                       : (configuration.width4 > 10'd512 ? 10'd512 : configuration.width4);
  assign height_clamped = configuration.height4 == 10'd0 ? 9'd1
                        : (configuration.height4 > 10'd384 ? 9'd384 : configuration.height4[8:0]);

  // Level L is 4 * ceil(size4 / 2^L) texels on each side. Its row limit
  // is the source's last row less the level's bias, shifted, or the
  // level's own last row where that is lower, so that the address stage
  // clamps once. The bound (limit + 1) 2^L + bias lets the address stage
  // compare the source row before the bias is taken off.
  logic [14:0] source_last_row;

  assign source_last_row = {height_clamped, 6'd0} - 15'd16;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      texture <= '0;
    end else begin
      texture.u_span <= {1'b0, width_clamped, 6'd0};
      for (int level = 0; level < dve_pkg::TEXEL_LEVELS; level++) begin
        logic [9:0]  width_level;
        logic [8:0]  height_level;
        logic [14:0] level_last_row;
        logic [15:0] biased_row;
        logic [14:0] shifted_row;
        logic [14:0] row_limit;

        width_level    = 10'((11'(width_clamped) + 11'((1 << level) - 1)) >> level);
        height_level   = 9'((10'(height_clamped) + 10'((1 << level) - 1)) >> level);
        level_last_row = {height_level, 6'd0} - 15'd16;
        biased_row     = {1'b0, source_last_row} - 16'(8 * ((1 << level) - 1));
        shifted_row    = biased_row[15] ? 15'd0 : biased_row[14:0] >> level;
        texture.width[level]   <= {width_level, 2'b00};
        texture.height[level]  <= {1'b0, height_level, 2'b00};
        row_limit      = shifted_row < level_last_row ? shifted_row : level_last_row;
        texture.v_limit[level] <= row_limit;
        texture.v_bound[level] <= 15'(((row_limit + 15'd1) << level) + 15'(8 * ((1 << level) - 1)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and fill counters
  // ---------------------------------------------------------------------------

  logic        frame_end;
  logic [15:0] frame_count;
  logic [15:0] fill_count;
  logic [15:0] fills_last_frame;

  logic        frame_sweep_last;

  // A frame is counted when the cache starts its end-of-frame sweep. By then
  // every pixel of the frame is past the hit decision, so every fill request
  // of the frame has left the port. The reset sweep is not counted.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_sweep_last <= 1'b0;
    end else begin
      frame_sweep_last <= frame_sweep;
    end
  end

  assign frame_end = frame_sweep && !frame_sweep_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      fill_count <= '0;
      fills_last_frame <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 16'd1;
      fills_last_frame <= fill_count;
      fill_count <= 16'(fill_issued);
    end else if (fill_issued) begin
      fill_count <= fill_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status transfer
  // ---------------------------------------------------------------------------

  logic status_acknowledge_sync;
  logic status_dirty;
  logic status_load;

  dve_sync2 u_status_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (status_acknowledge),
    .q       (status_acknowledge_sync)
  );

  assign status_load = status_dirty && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_dirty <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_dirty <= frame_end || (status_dirty && !status_load);
      if (status_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  // No reset here: a core reset must never change the value while the fabric
  // captures it. The minimum rst_n length keeps the load off until then.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_data <= {fills_last_frame, frame_count};
    end
  end

endmodule
