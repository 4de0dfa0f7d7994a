// =============================================================================
// granby_dve.sv             sphere and ball-wrap effect engine, top level
// =============================================================================

module granby_dve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         rin_valid,
  output logic         rin_ready,
  input  logic [31:0]  rin_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [19:0]  fill_req_addr,
  output logic [1:0]   fill_req_level,
  output logic [9:0]   fill_req_tag,

  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [127:0] fill_rsp_data,
  input  logic [9:0]   fill_rsp_tag,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [39:0]  pix_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import dve_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets and test
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  dve_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  // hresetn is released on hclk by the fabric and is used directly, so the
  // first transfer after its release is accepted.
  assign fabric_reset_n = hresetn || test_mode;

  // The flow stitches the chains and drives these outputs.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Fabric domain
  // ---------------------------------------------------------------------------

  dve_config_t shadow;
  logic        commit_request;
  logic        commit_acknowledge;
  logic        status_request;
  logic        status_acknowledge;
  logic [31:0] status_data;

  dve_ahb_registers u_registers (
    .hclk               (hclk),
    .hresetn            (fabric_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .shadow             (shadow),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  // ---------------------------------------------------------------------------
  // Core control
  // ---------------------------------------------------------------------------

  dve_config_t  configuration;
  dve_texture_t texture;
  logic         take;
  logic [4:0]   take_flags;
  logic         block;
  logic         geometry_busy;
  logic         pixel_busy;
  logic         cache_empty;
  logic         sweep_busy;
  logic         frame_sweep;
  logic         fill_issued;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_issued <= 1'b0;
    end else begin
      fill_issued <= fill_req_valid && fill_req_ready;
    end
  end

  dve_core_control u_control (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .shadow             (shadow),
    .configuration      (configuration),
    .texture            (texture),
    .take               (take),
    .take_sof           (take_flags[FLAG_SOF]),
    .take_eof           (take_flags[FLAG_EOF]),
    .pipeline_busy      (geometry_busy || pixel_busy),
    .cache_empty        (cache_empty),
    .sweep_busy         (sweep_busy),
    .frame_sweep        (frame_sweep),
    .block              (block),
    .fill_issued        (fill_issued),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  // ---------------------------------------------------------------------------
  // Raster input and geometry
  // ---------------------------------------------------------------------------

  logic        probe_hold;
  logic        coordinate_valid;
  logic [11:0] coordinate_x;
  logic [11:0] coordinate_y;

  dve_raster_input u_raster_input (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .rin_valid  (rin_valid),
    .rin_ready  (rin_ready),
    .rin_data   (rin_data),
    .advance    (!probe_hold),
    .block      (block),
    .sweep_busy (sweep_busy),
    .out_valid  (coordinate_valid),
    .out_x      (coordinate_x),
    .out_y      (coordinate_y),
    .out_flags  (take_flags),
    .out_take   (take)
  );

  logic        probe_valid;
  logic [10:0] probe_u0;
  logic [10:0] probe_v0;
  logic [3:0]  probe_fu;
  logic [3:0]  probe_fv;
  logic [1:0]  probe_level;
  logic        probe_inside;
  logic [7:0]  probe_intensity;
  logic [9:0]  probe_key;
  logic [4:0]  probe_flags;

  dve_geometry u_geometry (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .advance       (!probe_hold),
    .configuration (configuration),
    .texture       (texture),
    .in_valid      (coordinate_valid),
    .in_x          (coordinate_x),
    .in_y          (coordinate_y),
    .in_flags      (take_flags),
    .out_valid     (probe_valid),
    .out_u0        (probe_u0),
    .out_v0        (probe_v0),
    .out_fu        (probe_fu),
    .out_fv        (probe_fv),
    .out_level     (probe_level),
    .out_inside    (probe_inside),
    .out_intensity (probe_intensity),
    .out_key       (probe_key),
    .out_flags     (probe_flags),
    .busy          (geometry_busy)
  );

  // ---------------------------------------------------------------------------
  // Texel cache
  // ---------------------------------------------------------------------------

  logic        texel_valid;
  logic        texel_ready;
  logic [29:0] texel_t00;
  logic [29:0] texel_t10;
  logic [29:0] texel_t01;
  logic [29:0] texel_t11;
  logic [3:0]  texel_fu;
  logic [3:0]  texel_fv;
  logic        texel_inside;
  logic [7:0]  texel_intensity;
  logic [9:0]  texel_key;
  logic [4:0]  texel_flags;

  dve_texel_cache u_cache (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cfg_width      (texture.width),
    .cfg_height     (texture.height),
    .probe_hold     (probe_hold),
    .in_valid       (probe_valid),
    .in_u0          (probe_u0),
    .in_v0          (probe_v0),
    .in_fu          (probe_fu),
    .in_fv          (probe_fv),
    .in_level       (probe_level),
    .in_inside      (probe_inside),
    .in_intensity   (probe_intensity),
    .in_key         (probe_key),
    .in_flags       (probe_flags),
    .out_valid      (texel_valid),
    .out_ready      (texel_ready),
    .out_t00        (texel_t00),
    .out_t10        (texel_t10),
    .out_t01        (texel_t01),
    .out_t11        (texel_t11),
    .out_fu         (texel_fu),
    .out_fv         (texel_fv),
    .out_inside     (texel_inside),
    .out_intensity  (texel_intensity),
    .out_key        (texel_key),
    .out_flags      (texel_flags),
    .cache_empty    (cache_empty),
    .sweep_busy     (sweep_busy),
    .frame_sweep    (frame_sweep),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_level (fill_req_level),
    .fill_req_tag   (fill_req_tag),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_tag   (fill_rsp_tag)
  );

  // ---------------------------------------------------------------------------
  // Filter, shade and output
  // ---------------------------------------------------------------------------

  dve_pixel_path u_pixel_path (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .cache_valid     (texel_valid),
    .cache_ready     (texel_ready),
    .cache_t00       (texel_t00),
    .cache_t10       (texel_t10),
    .cache_t01       (texel_t01),
    .cache_t11       (texel_t11),
    .cache_fu        (texel_fu),
    .cache_fv        (texel_fv),
    .cache_inside    (texel_inside),
    .cache_intensity (texel_intensity),
    .cache_key       (texel_key),
    .busy            (pixel_busy),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data)
  );

endmodule
