// =============================================================================
// dve_texel_cache.sv        four-bank texel cache with tag lookahead
// =============================================================================

module dve_texel_cache
  import dve_cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0][11:0] cfg_width,
  input  logic [3:0][11:0] cfg_height,

  output logic         probe_hold,
  input  logic         in_valid,
  input  logic [10:0]  in_u0,
  input  logic [10:0]  in_v0,
  input  logic [3:0]   in_fu,
  input  logic [3:0]   in_fv,
  input  logic [1:0]   in_level,
  input  logic         in_inside,
  input  logic [7:0]   in_intensity,
  input  logic [9:0]   in_key,
  input  logic [4:0]   in_flags,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [29:0]  out_t00,
  output logic [29:0]  out_t10,
  output logic [29:0]  out_t01,
  output logic [29:0]  out_t11,
  output logic [3:0]   out_fu,
  output logic [3:0]   out_fv,
  output logic         out_inside,
  output logic [7:0]   out_intensity,
  output logic [9:0]   out_key,
  output logic [4:0]   out_flags,

  output logic         cache_empty,
  output logic         sweep_busy,
  output logic         frame_sweep,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [19:0]  fill_req_addr,
  output logic [1:0]   fill_req_level,
  output logic [9:0]   fill_req_tag,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [127:0] fill_rsp_data,
  input  logic [9:0]   fill_rsp_tag
);

  pixel_t              in_pixel;
  logic                in_take;
  logic                store_write;
  logic                store_commit;
  record_t             store_record;
  logic                store_full;
  logic [3:0]          fill_push;
  fill_request_t [3:0] fill_push_data;
  logic                fill_commit;
  logic [3:0]          fill_room;
  logic                retire;
  logic                reset_sweep;
  logic                reset_sweep_next;
  logic [7:0]          sweep_set;
  logic                entry_valid;
  read_entry_t         entry;
  logic                entry_valid_next;
  read_entry_t         entry_next;
  logic                entry_issue;
  logic                entry_free;
  logic                entry_rewind;
  logic                replay_next;

  assign in_pixel = '{
    u0:        in_u0,
    v0:        in_v0,
    fu:        in_fu,
    fv:        in_fv,
    inside_sphere: in_inside,
    intensity: in_intensity,
    key:       in_key,
    flags:     in_flags,
    level:     in_level
  };

  // ---------------------------------------------------------------------------
  // Tag probe
  // ---------------------------------------------------------------------------

  dve_cache_probe u_probe (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .probe_hold       (probe_hold),
    .in_valid         (in_valid),
    .in_pixel         (in_pixel),
    .in_take          (in_take),
    .store_write      (store_write),
    .store_commit     (store_commit),
    .store_record     (store_record),
    .store_full       (store_full),
    .fill_push        (fill_push),
    .fill_push_data   (fill_push_data),
    .fill_commit      (fill_commit),
    .fill_room        (fill_room),
    .retire           (retire),
    .sweep_busy       (sweep_busy),
    .reset_sweep      (reset_sweep),
    .reset_sweep_next (reset_sweep_next),
    .sweep_set        (sweep_set)
  );

  assign frame_sweep = sweep_busy & ~reset_sweep;

  dve_cache_fill_queue u_fill_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (fill_push),
    .push_data      (fill_push_data),
    .commit         (fill_commit),
    .room           (fill_room),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_level (fill_req_level),
    .fill_req_tag   (fill_req_tag)
  );

  // ---------------------------------------------------------------------------
  // In-flight store
  // ---------------------------------------------------------------------------

  dve_cache_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .write            (store_write),
    .commit           (store_commit),
    .record           (store_record),
    .full             (store_full),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .entry_valid_next (entry_valid_next),
    .entry_next       (entry_next),
    .entry_issue      (entry_issue),
    .entry_free       (entry_free),
    .entry_rewind     (entry_rewind),
    .replay_next      (replay_next)
  );

  // ---------------------------------------------------------------------------
  // Texel read
  // ---------------------------------------------------------------------------

  dve_cache_texel_read u_texel_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry            (entry),
    .entry_valid_next (entry_valid_next),
    .entry_next       (entry_next),
    .entry_issue      (entry_issue),
    .entry_free       (entry_free),
    .entry_rewind     (entry_rewind),
    .replay_next      (replay_next),
    .reset_sweep      (reset_sweep),
    .reset_sweep_next (reset_sweep_next),
    .sweep_set        (sweep_set),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_tag     (fill_rsp_tag),
    .retire           (retire),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_t00          (out_t00),
    .out_t10          (out_t10),
    .out_t01          (out_t01),
    .out_t11          (out_t11),
    .out_fu           (out_fu),
    .out_fv           (out_fv),
    .out_inside       (out_inside),
    .out_intensity    (out_intensity),
    .out_key          (out_key),
    .out_flags        (out_flags)
  );

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // in_take arrives late, so it only selects between results formed
  // without it. A count with a pixel taken is never zero.
  logic [9:0] pixel_count;
  logic [9:0] pixel_count_kept;

  assign pixel_count_kept = pixel_count - 10'(out_valid & out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
      cache_empty <= 1'b1;
    end else begin
      pixel_count <= in_take ? pixel_count_kept + 10'd1 : pixel_count_kept;
      cache_empty <= ~in_take & (pixel_count_kept == 10'd0);
    end
  end

endmodule
