// =============================================================================
// dve_geometry.sv           raster coordinate to texel address pipeline
// =============================================================================

module dve_geometry (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,
  input  dve_pkg::dve_config_t  configuration,
  input  dve_pkg::dve_texture_t texture,

  input  logic         in_valid,
  input  logic [11:0]  in_x,
  input  logic [11:0]  in_y,
  input  logic [4:0]   in_flags,

  output logic         out_valid,
  output logic [10:0]  out_u0,
  output logic [10:0]  out_v0,
  output logic [3:0]   out_fu,
  output logic [3:0]   out_fv,
  output logic [1:0]   out_level,
  output logic         out_inside,
  output logic [7:0]   out_intensity,
  output logic [9:0]   out_key,
  output logic [4:0]   out_flags,
  output logic         busy
);

  import dve_pkg::*;

  localparam int AFTER_SETUP    = GEOMETRY_LATENCY - SETUP_LATENCY;
  localparam int AFTER_ROTATION = 2 * CORDIC_LATENCY + ADDRESS_LATENCY;

  logic gated_clk;
  logic stage_enable;

  // ---------------------------------------------------------------------------
  // Stage clock and valid bits
  // ---------------------------------------------------------------------------

  // The gate is held open during core reset so that the valid bits also
  // clear on a clock edge. probe_hold stays high until the reset sweep ends,
  // and a simulation that starts with reset_n already low sees no falling edge.
  assign stage_enable = advance || !reset_n;

  dve_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [GEOMETRY_LATENCY-1:0] stage_valid;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[GEOMETRY_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[GEOMETRY_LATENCY-1];
  assign busy = |stage_valid;

  // The level decision in the address stage reads the flags, the inside bit
  // and the valid bit of the coordinate that enters its output register
  logic       source_valid;
  logic [4:0] source_flags;
  logic       source_inside;

  assign source_valid = stage_valid[GEOMETRY_LATENCY-2];

  dve_delay #(.WIDTH(5), .DEPTH(GEOMETRY_LATENCY - 1)) u_flags_delay (
    .clk      (gated_clk),
    .in_data  (in_flags),
    .out_data (source_flags)
  );

  always_ff @(posedge gated_clk) begin
    out_flags <= source_flags;
  end

  // ---------------------------------------------------------------------------
  // Setup and key ramp
  // ---------------------------------------------------------------------------

  logic [15:0] px;
  logic [15:0] py;
  logic [23:0] disc;
  logic        on_sphere;
  logic [9:0]  key;

  dve_setup u_setup (
    .clk        (gated_clk),
    .in_x       (in_x),
    .in_y       (in_y),
    .enable     (configuration.enable),
    .cx         (configuration.cx),
    .cy         (configuration.cy),
    .inv_radius (configuration.inv_radius),
    .out_px     (px),
    .out_py     (py),
    .out_disc   (disc),
    .out_inside (on_sphere)
  );

  dve_delay #(.WIDTH(1), .DEPTH(AFTER_SETUP - 1)) u_inside_delay (
    .clk      (gated_clk),
    .in_data  (on_sphere),
    .out_data (source_inside)
  );

  always_ff @(posedge gated_clk) begin
    out_inside <= source_inside;
  end

  dve_key_ramp u_key_ramp (
    .clk      (gated_clk),
    .in_disc  (disc),
    .key_gain (configuration.key_gain),
    .out_key  (key)
  );

  dve_delay #(.WIDTH(10), .DEPTH(AFTER_SETUP - KEY_LATENCY)) u_key_delay (
    .clk      (gated_clk),
    .in_data  (key),
    .out_data (out_key)
  );

  // ---------------------------------------------------------------------------
  // Depth
  // ---------------------------------------------------------------------------

  logic [11:0] pz;
  logic [15:0] px_late;
  logic [15:0] py_late;

  dve_sqrt u_sqrt (
    .clk         (gated_clk),
    .in_radicand (disc),
    .out_root    (pz)
  );

  dve_delay #(.WIDTH(32), .DEPTH(SQRT_LATENCY)) u_point_delay (
    .clk      (gated_clk),
    .in_data  ({px, py}),
    .out_data ({px_late, py_late})
  );

  // ---------------------------------------------------------------------------
  // Rotation and intensity
  // ---------------------------------------------------------------------------

  logic [19:0] folded_x;
  logic [19:0] folded_y;
  logic [2:0]  folded_negative;
  logic [2:0]  folded_positive;
  logic [15:0] folded_z;
  logic [17:0] rotated_z;
  logic [7:0]  intensity;

  dve_rotation u_rotation (
    .clk          (gated_clk),
    .in_px        (px_late),
    .in_py        (py_late),
    .in_pz        (pz),
    .m00          (configuration.m00),
    .m01          (configuration.m01),
    .m02          (configuration.m02),
    .m10          (configuration.m10),
    .m11          (configuration.m11),
    .m12          (configuration.m12),
    .m20          (configuration.m20),
    .m21          (configuration.m21),
    .m22          (configuration.m22),
    .out_x        (folded_x),
    .out_y        (folded_y),
    .out_negative (folded_negative),
    .out_positive (folded_positive),
    .out_angle    (folded_z),
    .out_z        (rotated_z)
  );

  dve_intensity u_intensity (
    .clk           (gated_clk),
    .in_px         (px_late),
    .in_py         (py_late),
    .in_pz         (pz),
    .lx            (configuration.lx),
    .ly            (configuration.ly),
    .lz            (configuration.lz),
    .ambient       (configuration.ambient),
    .out_intensity (intensity)
  );

  dve_delay #(.WIDTH(8), .DEPTH(AFTER_ROTATION + ROTATION_LATENCY - INTENSITY_LATENCY)) u_intensity_delay (
    .clk      (gated_clk),
    .in_data  (intensity),
    .out_data (out_intensity)
  );

  // ---------------------------------------------------------------------------
  // Longitude and latitude
  // ---------------------------------------------------------------------------

  logic [19:0] magnitude;
  logic [15:0] longitude;
  logic [17:0] height_early;
  logic [17:0] height;
  logic [2:0]  height_negative;
  logic [2:0]  height_positive;
  logic [15:0] latitude;
  logic [19:0] unused_latitude_x;

  dve_cordic u_longitude (
    .clk         (gated_clk),
    .in_x        (folded_x),
    .in_y        (folded_y),
    .in_z        (folded_z),
    .in_negative (folded_negative),
    .in_positive (folded_positive),
    .out_x       (magnitude),
    .out_z       (longitude)
  );

  dve_delay #(.WIDTH(18), .DEPTH(CORDIC_LATENCY - 1)) u_height_delay (
    .clk      (gated_clk),
    .in_data  (rotated_z),
    .out_data (height_early)
  );

  always_ff @(posedge gated_clk) begin
    height <= height_early;
  end

  // Sign copies for the first latitude stage, kept apart by synthesis
  for (genvar copy = 0; copy < 3; copy++) begin : g_height_sign
    (* keep *) always_ff @(posedge gated_clk) begin
      height_negative[copy] <= height_early[17];
    end

    (* keep *) always_ff @(posedge gated_clk) begin
      height_positive[copy] <= ~height_early[17];
    end
  end

  dve_cordic u_latitude (
    .clk         (gated_clk),
    .in_x        (magnitude),
    .in_y        ({height[17], height, 1'b0}),
    .in_z        (16'h0000),
    .in_negative (height_negative),
    .in_positive (height_positive),
    .out_x       (unused_latitude_x),
    .out_z       (latitude)
  );

  // ---------------------------------------------------------------------------
  // Texel address
  // ---------------------------------------------------------------------------

  dve_address u_address (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .in_lon        (longitude),
    .in_lat        (latitude),
    .u_scale       (configuration.u_scale),
    .u_offset      (configuration.u_offset),
    .v_scale       (configuration.v_scale),
    .v_offset      (configuration.v_offset),
    .u_span        (texture.u_span),
    .v_limit       (texture.v_limit),
    .v_bound       (texture.v_bound),
    .source_valid  (source_valid),
    .source_inside (source_inside),
    .source_sol    (source_flags[FLAG_SOL]),
    .source_sof    (source_flags[FLAG_SOF]),
    .out_u0        (out_u0),
    .out_v0        (out_v0),
    .out_fu        (out_fu),
    .out_fv        (out_fv),
    .out_level     (out_level)
  );

endmodule
