// =============================================================================
// dve_pkg.sv                common constants and configuration type
// =============================================================================

package dve_pkg;

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------

  // Iterations per angle. The flow sets this between 10 and 14.
  localparam int CORDIC_ITERATIONS = 10;

  // Two iterations per stage, because three do not fit the slow corner
  localparam int CORDIC_PER_STAGE  = 2;
  localparam int CORDIC_STAGES     = (CORDIC_ITERATIONS + CORDIC_PER_STAGE - 1) / CORDIC_PER_STAGE;
  localparam int CORDIC_LATENCY    = CORDIC_STAGES;

  localparam logic [15:0] ATAN_TABLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  // ---------------------------------------------------------------------------
  // Pipeline latencies in clk cycles
  // ---------------------------------------------------------------------------

  // Two root bits per stage, because three do not fit the slow corner
  localparam int SQRT_BITS_PER_STAGE = 2;
  localparam int SQRT_LATENCY        = 12 / SQRT_BITS_PER_STAGE;

  localparam int SETUP_LATENCY       = 6;
  localparam int KEY_LATENCY         = 3;
  localparam int ROTATION_LATENCY    = 4;
  localparam int INTENSITY_LATENCY   = 5;
  localparam int ADDRESS_LATENCY     = 2;
  localparam int FILTER_LATENCY      = 2;

  localparam int GEOMETRY_LATENCY    = SETUP_LATENCY + SQRT_LATENCY + ROTATION_LATENCY
                                     + 2 * CORDIC_LATENCY + ADDRESS_LATENCY;

  // ---------------------------------------------------------------------------
  // Pixel flags, {field, eol, sol, eof, sof}
  // ---------------------------------------------------------------------------

  localparam int FLAG_SOF   = 0;
  localparam int FLAG_EOF   = 1;
  localparam int FLAG_SOL   = 2;
  localparam int FLAG_EOL   = 3;
  localparam int FLAG_FIELD = 4;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic [11:0] cx;
    logic [11:0] cy;
    logic [15:0] inv_radius;
    logic [15:0] key_gain;
    logic [15:0] lx;
    logic [15:0] ly;
    logic [15:0] lz;
    logic [7:0]  ambient;
    logic [15:0] m00;
    logic [15:0] m01;
    logic [15:0] m02;
    logic [15:0] m10;
    logic [15:0] m11;
    logic [15:0] m12;
    logic [15:0] m20;
    logic [15:0] m21;
    logic [15:0] m22;
    logic [9:0]  width4;
    logic [9:0]  height4;
    logic [15:0] u_scale;
    logic [15:0] u_offset;
    logic [15:0] v_scale;
    logic [15:0] v_offset;
  } dve_config_t;

  // Texture sizes and address limits taken from the working configuration,
  // for each of the four levels. v_limit[L] is the largest level row
  // coordinate in sixteenths that the clamp of the source row leaves, and
  // v_bound[L] the smallest source row coordinate that reads it.
  localparam int TEXEL_LEVELS = 4;

  typedef struct packed {
    logic [TEXEL_LEVELS-1:0][11:0] width;
    logic [TEXEL_LEVELS-1:0][11:0] height;
    logic [16:0]                   u_span;
    logic [TEXEL_LEVELS-1:0][14:0] v_limit;
    logic [TEXEL_LEVELS-1:0][14:0] v_bound;
  } dve_texture_t;

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

endpackage
