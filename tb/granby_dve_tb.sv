// =============================================================================
// granby_dve_tb.sv          self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module granby_dve_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CASE_DEPTH          = 1 << 21;
  localparam int          RASTER_QUEUE_DEPTH  = 8;
  localparam real         SAMPLE_LEAD_NS      = 0.010;
  localparam real         DRIVE_DELAY_NS      = 0.200;
  localparam logic [39:0] BACKGROUND          = 40'h00_2008_0040;
  localparam int          HIT_LATENCY_LIMIT   = 44;
  localparam real         THROUGHPUT_LIMIT    = 0.92;
  localparam int          MAX_PRINTED_ERRORS  = 40;
  localparam int          ERROR_STOP_COUNT    = 200;
  localparam longint      STALL_LIMIT_CYCLES  = 200000;
  localparam longint      RUN_LIMIT_CYCLES    = 5000000;
  localparam int          COMMIT_POLL_LIMIT   = 20000;
  localparam string       RESPONSE_NAME [2]   = '{"OKAY", "ERROR"};

  // Design-review cases; review_r5 takes a core reset at its marker 2
  localparam string       REVIEW_CASES        = "review_r1,review_r2,review_r3,review_r5@2,review_r7";

  // Cache cases that need exact cycle alignment, run with no gaps and every
  // ready high. overflow_lines runs alone (+cases=overflow_lines@2, make
  // overflow-case) and takes a core reset at its marker 2.
  localparam string       SMOKE_CASES         = "smoke,window_drained,tag_port_conflict,tag_queue_live,kept_write";

  // Check markers: bit 30 set, the kind in bits 27:24 and an argument in
  // bits 23:0. A segment runs to the next check marker, and a checkpoint
  // follows a drain.
  localparam int          SEGMENT_STREAM      = 1;
  localparam int          SEGMENT_BOUNDED     = 2;
  localparam int          CHECKPOINT_COUNT    = 3;
  localparam int          CHECKPOINT_RESTART  = 4;
  localparam int          SEGMENT_PLAIN       = 5;
  localparam string       SEGMENT_NAME [6]    = '{"-", "stream", "bounded", "count", "restart", "plain"};

  // Two ways and two overflow lines per set, four overflow lines in all
  localparam int          SET_FILLS_LIMIT     = 4;
  localparam int          OVERFLOW_LINES      = 4;

  // The levels case runs after small_sphere, and the level reset test after it
  localparam string       SPHERE_CASES        = "small_sphere,carried_level@7,levels";
  localparam string       LEVEL_RESET_CASE    = "levels";

  // Directed cases: back-to-back frames (fields run) and hit streams
  // (hit_latency run)
  localparam string       BACK_TO_BACK_CASE   = "back_to_back";
  localparam string       HIT_STREAM_CASE     = "hit_stream";
  localparam string       HIT_LINES_CASE      = "hit_lines";
  localparam int          FRAME_SETTLE_CYCLES = 300;
  localparam int          STREAM_IDLE_CYCLES  = 200;

  // FRAMES after the eof pixel, in clk cycles (specification, section 6.4),
  // measured at eight hclk phases
  localparam real         FRAME_DELAY_LIMIT   = 20.0;
  localparam int          FRAME_DELAY_PHASES  = 8;
  localparam int          FRAME_DELAY_TIMEOUT = 2000;

  // Frame-store response delay in clk cycles after the request
  localparam int          FILL_DELAY_LOW      = 32;
  localparam int          FILL_DELAY_HIGH     = 128;

  // Minimum reset lengths of the specification, section 6.7: rst_n 4 hclk
  // periods (56.4 ns), which 9 clk edges after a mid-cycle assertion give,
  // and hresetn 3 hclk periods
  localparam int          RESET_CLK_CYCLES    = 9;
  localparam int          RESET_HCLK_CYCLES   = 3;

  // Core resets across the commit acknowledge, in ns after the hclk edge
  // that completes the COMMIT write. The range starts before the copy and
  // ends after the fabric has seen the acknowledge, and no point lies on a
  // clk or hclk edge once hclk is locked.
  localparam real         ACK_SWEEP_FIRST_NS  = 0.25;
  localparam real         ACK_SWEEP_LAST_NS   = 40.25;
  localparam real         ACK_SWEEP_STEP_NS   = 1.0;
  localparam int          ACK_SWEEP_IDLE      = 400;

  // The core leaves reset at the second clk edge after rst_n rises and then
  // sweeps the cache for 256 cycles. fill_rsp_ready is high from clk edge
  // 259 after the release on, and rin_ready from edge 260, or later while a
  // commit is pending.
  localparam int          SWEEP_CYCLES        = 256;
  localparam int          FILL_READY_EDGE     = 259;
  localparam int          RIN_READY_EDGE      = 260;

  // Levels of the frame store, and the coordinates of a line that read
  // level 0 whatever their steps (two spans of eight)
  localparam int          LEVELS              = 4;
  localparam int          LEVEL_ZERO_SPAN     = 16;

  // First coordinate of a line whose source coordinates a step takes,
  // n - 2 for the span that starts at n = 8
  localparam int          STEP_SAMPLE         = 6;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_COMMIT     = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_FRAMES     = 12'h010;
  localparam logic [11:0] REG_FILLS      = 12'h014;
  localparam logic [11:0] REG_CENTER     = 12'h020;
  localparam logic [11:0] REG_INV_RADIUS = 12'h024;
  localparam logic [11:0] REG_KEY_GAIN   = 12'h028;
  localparam logic [11:0] REG_TEX_SIZE   = 12'h070;
  localparam logic [11:0] REG_U_MAP      = 12'h074;
  localparam logic [31:0] ID_VALUE       = 32'h4456_0001;

  // Pixel check kinds
  localparam int CHECK_EXACT      = 0;
  localparam int CHECK_BACKGROUND = 1;
  localparam int CHECK_EITHER     = 2;
  localparam int CHECK_NONE       = 3;

  // First access after a fabric reset
  localparam int FIRST_ACCESS_SHADOW = 0;
  localparam int FIRST_ACCESS_COMMIT = 1;

  // Resets seen by the sequencer
  localparam int KIND_CORE   = 1;
  localparam int KIND_FABRIC = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         rin_valid;
  logic         rin_ready;
  logic [31:0]  rin_data;

  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [19:0]  fill_req_addr;
  logic [1:0]   fill_req_level;
  logic [9:0]   fill_req_tag;

  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [127:0] fill_rsp_data;
  logic [9:0]   fill_rsp_tag;

  logic         pix_valid;
  logic         pix_ready;
  logic [39:0]  pix_data;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  granby_dve dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rin_valid      (rin_valid),
    .rin_ready      (rin_ready),
    .rin_data       (rin_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_level (fill_req_level),
    .fill_req_tag   (fill_req_tag),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_data  (fill_rsp_data),
    .fill_rsp_tag   (fill_rsp_tag),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name;
  int unsigned random_state;
  real         clk_period_ns;
  real         hclk_period_ns;
  real         hclk_phase_ns;
  real         hclk_drift;
  int          pix_ready_percent;
  int          raster_gap_percent;
  int          fill_ready_percent;
  int          fill_delay_low;
  int          fill_delay_high;
  int          initial_reset_clk_cycles;
  int          initial_reset_hclk_cycles;
  bit          poll_enabled;
  bit          drain_at_markers;
  bit          burst_stalls;
  bit          early_configuration;
  bit          reset_core_enabled;
  bit          reset_fabric_enabled;
  bit          oldest_first;
  longint      run_limit_cycles;
  string       case_list [$];
  int          case_reset_marker [$];

  // ===========================================================================
  // Sequencer state shared with the port processes
  // ===========================================================================

  int  sequencer_interrupt;
  int  sequencer_pc;
  int  rewind_pc;
  bit  commit_may_be_pending;
  bit  sweep_config_final;
  int  final_probe_pc;
  int  pending_marker;
  bit  pending_marker_valid;
  bit  probe_enabled;
  bit  reset_in_progress;
  bit  lockout_done;
  int  reset_marker;
  bit  random_resets_stop;
  bit  image_committed;
  bit  commit_after_push;
  int  commit_pc;
  int  early_commits;
  int  background_per_line;
  int  background_sent;

  // Texture fields of a configuration
  typedef struct packed {
    logic [31:0] size;
    logic [31:0] u_map;
  } texture_t;

  // Texture of the working configuration, taken from the register image at
  // each commit, because the shadow registers may already hold the next
  // frame's while the last pixels of a frame fetch
  texture_t    working_texture;

  // ===========================================================================
  // Random numbers (own generator, so runs repeat in any simulator)
  // ===========================================================================

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_next() % 1000000) / 1000000.0;
  endfunction

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int     error_count;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  longint hclk_rises = 0;
  real    clk_rise_ns;
  real    hclk_rise_ns;
  real    hclk_stretch_ns;
  string  case_name;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("ERROR %.1f ns clk %0d case %s: %s", $realtime, clk_cycle, case_name, message);
    else if (error_count == MAX_PRINTED_ERRORS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [63:0] case_words [CASE_DEPTH];
  logic [40:0] expected_pixels [CASE_DEPTH];
  int          case_length;
  int          case_coordinates;
  int          last_config_pc;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(input string name);
    string case_path;
    string expected_path;
    int    expected_lines;
    case_name     = name;
    case_path     = {"tests/cases/", name, "/case.hex"};
    expected_path = {"tests/cases/", name, "/expected.hex"};
    if (!file_exists(case_path) || !file_exists(expected_path)) begin
      fail({"case files missing: ", case_path, " or ", expected_path});
      return 0;
    end

    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_words[i]      = '0;
      expected_pixels[i] = {1'b1, 40'h0};
    end
    $readmemh(case_path, case_words);
    $readmemh(expected_path, expected_pixels);

    case_length      = -1;
    case_coordinates = 0;
    last_config_pc   = -1;
    for (int i = 0; i < CASE_DEPTH; i++) begin
      case (case_words[i][63:56])
        8'h01, 8'h02, 8'h04: last_config_pc = i;
        8'h03:               case_coordinates++;
        8'h05, 8'h06:        ;
        8'hFF:               case_length = i;
        default: begin
          fail($sformatf("case.hex word %0d has unknown type %02h", i, case_words[i][63:56]));
          return 0;
        end
      endcase
      if (case_length >= 0)
        break;
    end
    if (case_length < 0) begin
      fail("case.hex has no end word");
      return 0;
    end

    expected_lines = 0;
    while (expected_lines < CASE_DEPTH && !expected_pixels[expected_lines][40])
      expected_lines++;
    if (expected_lines != case_coordinates) begin
      fail($sformatf("expected.hex has %0d pixels for %0d coordinates", expected_lines, case_coordinates));
      return 0;
    end
    $display("NOTE case %s: %0d words, %0d coordinates", name, case_length, case_coordinates);
    return 1;
  endfunction

  // Coordinates before a case position
  function automatic int sequence_at(input int pc);
    int count;
    count = 0;
    for (int i = 0; i < pc; i++)
      if (case_words[i][63:56] == 8'h03)
        count++;
    return count;
  endfunction

  // Coordinate with sol that opens the line of a case position. A core
  // reset restarts the level of a line, so a case is resumed there. Markers
  // may stand inside a line, but no configuration word does.
  function automatic int line_start(input int pc);
    if (case_words[pc][63:56] == 8'h03 && case_words[pc][27])
      return pc;
    for (int i = pc - 1; i >= 0; i--)
      case (case_words[i][63:56])
        8'h03: begin
          if (case_words[i][27])
            return i;
          if (case_words[i][28])
            return pc;
        end
        8'h05, 8'h06: ;
        default: return pc;
      endcase
    return pc;
  endfunction

  // Coordinate with sof that opens the frame of a case position. A line
  // starts at the level that the line before it left, and only a frame
  // start or a core reset returns that to 0, so a case is resumed at its
  // frame after a core reset.
  function automatic int frame_start(input int pc);
    for (int i = pc; i >= 0; i--)
      case (case_words[i][63:56])
        8'h03: begin
          if (case_words[i][25])
            return i;
          if (i < pc && case_words[i][26])
            return pc;
        end
        8'h05, 8'h06: ;
        default: return pc;
      endcase
    return pc;
  endfunction

  // Texture seed in force at a case position
  function automatic int unsigned seed_at(input int pc);
    int unsigned seed;
    seed = 0;
    for (int i = 0; i < pc; i++)
      if (case_words[i][63:56] == 8'h04)
        seed = case_words[i][31:0];
    return seed;
  endfunction

  // ===========================================================================
  // Register image
  // ===========================================================================

  logic [31:0] register_image [int];

  function automatic void rebuild_image(input int pc);
    register_image.delete();
    for (int i = 0; i < pc; i++)
      if (case_words[i][63:56] == 8'h01 && case_words[i][43:32] != REG_COMMIT)
        register_image[int'(case_words[i][43:32])] = case_words[i][31:0];
  endfunction

  // Texture of the register image, which the next commit copies
  function automatic texture_t image_texture();
    texture_t texture;
    texture.size  = register_image.exists(int'(REG_TEX_SIZE)) ? register_image[int'(REG_TEX_SIZE)] : 32'h0;
    texture.u_map = register_image.exists(int'(REG_U_MAP)) ? register_image[int'(REG_U_MAP)] : 32'h0;
    return texture;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      12'h000:                   return 32'hFFFF_FFFF;
      12'h004:                   return 32'h0000_0001;
      12'h00C:                   return 32'h0000_0001;
      12'h010, 12'h014:          return 32'h0000_FFFF;
      12'h020:                   return 32'h0FFF_0FFF;
      12'h024, 12'h028:          return 32'h0000_FFFF;
      12'h02C:                   return 32'hFFFF_FFFF;
      12'h030:                   return 32'h00FF_FFFF;
      12'h040, 12'h044, 12'h048,
      12'h04C, 12'h050, 12'h054,
      12'h058, 12'h05C, 12'h060: return 32'h0000_FFFF;
      12'h070:                   return 32'h03FF_03FF;
      12'h074, 12'h078:          return 32'hFFFF_FFFF;
      default:                   return 32'h0000_0000;
    endcase
  endfunction

  // ===========================================================================
  // Background coordinates
  // ===========================================================================

  // Inside test of the specification's setup stage on the committed image
  function automatic bit is_inside(input int x, input int y);
    longint inv_radius;
    longint px;
    longint py;
    logic [31:0] center;
    if (!register_image.exists(int'(REG_CTRL)) || !register_image.exists(int'(REG_CENTER)) ||
        !register_image.exists(int'(REG_INV_RADIUS)))
      return 1;
    if (register_image[int'(REG_CTRL)][0] == 1'b0)
      return 0;
    center     = register_image[int'(REG_CENTER)];
    inv_radius = longint'(register_image[int'(REG_INV_RADIUS)][15:0]);
    px = saturate16((longint'(x) - longint'(center[11:0])) * inv_radius >>> 6);
    py = saturate16((longint'(y) - longint'(center[27:16])) * inv_radius >>> 6);
    return px * px + py * py < (64'd1 << 28);
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // A coordinate just outside the silhouette or far from the sphere, whose
  // pixel must be background; -1 when none was found
  function automatic int background_coordinate();
    logic [31:0] center;
    real         radius;
    real         angle;
    int          x;
    int          y;
    center = register_image.exists(int'(REG_CENTER)) ? register_image[int'(REG_CENTER)] : 32'h0;
    radius = register_image.exists(int'(REG_INV_RADIUS)) && register_image[int'(REG_INV_RADIUS)][15:0] != 0 ?
             1048576.0 / real'(register_image[int'(REG_INV_RADIUS)][15:0]) : 4096.0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (random_chance(50)) begin
        angle = 6.2831853 * random_fraction();
        x = int'(real'(center[11:0]) + (radius + real'(random_range(0, 3))) * $cos(angle));
        y = int'(real'(center[27:16]) + (radius + real'(random_range(0, 3))) * $sin(angle));
      end else begin
        x = random_chance(50) ? random_range(0, 15) : random_range(1904, 1919);
        y = random_range(0, 1079);
      end
      if (x >= 0 && x < 1920 && y >= 0 && y < 1080 && !is_inside(x, y))
        return (y << 12) | x;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Frame store content
  // ===========================================================================

  function automatic logic [31:0] texel(input logic [31:0] u, input logic [31:0] v, input logic [31:0] seed);
    logic [31:0] h;
    h = u * 32'h9E37_79B1 + v * 32'h85EB_CA77 + seed * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h & 32'h3FFF_FFFF;
  endfunction

  // Level sizes from the TEX_SIZE register, each a multiple of four texels
  function automatic int level_width(input logic [31:0] tex_size, input int level);
    int w4;
    w4 = int'(tex_size[9:0]);
    w4 = w4 < 1 ? 1 : (w4 > 512 ? 512 : w4);
    return 4 * ((w4 + (1 << level) - 1) >> level);
  endfunction

  function automatic int level_height(input logic [31:0] tex_size, input int level);
    int h4;
    h4 = int'(tex_size[25:16]);
    h4 = h4 < 1 ? 1 : (h4 > 384 ? 384 : h4);
    return 4 * ((h4 + (1 << level) - 1) >> level);
  endfunction

  // Rounded mean of four texels, channel by channel
  function automatic logic [31:0] mean_texel(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c, input logic [31:0] d);
    logic [31:0] result;
    result = '0;
    for (int channel = 0; channel < 3; channel++)
      result[10 * channel +: 10] = 10'((12'(a[10 * channel +: 10]) + 12'(b[10 * channel +: 10]) +
                                        12'(c[10 * channel +: 10]) + 12'(d[10 * channel +: 10]) + 12'd2) >> 2);
    return result;
  endfunction

  // Columns 2u and 2u + 1 and rows 2v and 2v + 1 of the level below, the
  // column taken modulo that level's width and the row clamped at its height
  function automatic void source_texels(input logic [31:0] tex_size, input int level, input int u, input int v,
                                        output int column [2], output int row [2]);
    int width;
    int height;
    width  = level_width(tex_size, level - 1);
    height = level_height(tex_size, level - 1);
    for (int i = 0; i < 2; i++) begin
      column[i] = (2 * u + i) % width;
      row[i] = 2 * v + i;
      if (row[i] >= height)
        row[i] = height - 1;
    end
  endfunction

  // Each level is formed from the one below it, never from the source at once
  function automatic logic [31:0] level1_texel(input int u, input int v, input logic [31:0] seed,
                                               input logic [31:0] tex_size);
    int column [2];
    int row [2];
    source_texels(tex_size, 1, u, v, column, row);
    return mean_texel(texel(column[0], row[0], seed), texel(column[1], row[0], seed),
                      texel(column[0], row[1], seed), texel(column[1], row[1], seed));
  endfunction

  function automatic logic [31:0] level2_texel(input int u, input int v, input logic [31:0] seed,
                                               input logic [31:0] tex_size);
    int column [2];
    int row [2];
    source_texels(tex_size, 2, u, v, column, row);
    return mean_texel(level1_texel(column[0], row[0], seed, tex_size), level1_texel(column[1], row[0], seed, tex_size),
                      level1_texel(column[0], row[1], seed, tex_size), level1_texel(column[1], row[1], seed, tex_size));
  endfunction

  function automatic logic [31:0] level3_texel(input int u, input int v, input logic [31:0] seed,
                                               input logic [31:0] tex_size);
    int column [2];
    int row [2];
    source_texels(tex_size, 3, u, v, column, row);
    return mean_texel(level2_texel(column[0], row[0], seed, tex_size), level2_texel(column[1], row[0], seed, tex_size),
                      level2_texel(column[0], row[1], seed, tex_size), level2_texel(column[1], row[1], seed, tex_size));
  endfunction

  function automatic logic [31:0] level_texel(input int level, input int u, input int v, input logic [31:0] seed,
                                              input logic [31:0] tex_size);
    case (level)
      0:       return texel(u, v, seed);
      1:       return level1_texel(u, v, seed, tex_size);
      2:       return level2_texel(u, v, seed, tex_size);
      default: return level3_texel(u, v, seed, tex_size);
    endcase
  endfunction

  // Bits 31 and 30 are ignored by the design, so they carry noise here
  function automatic logic [127:0] block_texels(input logic [1:0] level, input logic [19:0] address,
                                                input logic [31:0] seed, input logic [31:0] tex_size);
    int bu;
    int bv;
    logic [127:0] data;
    bu = int'(address[9:0]);
    bv = int'(address[19:10]);
    data[31:0]   = level_texel(level, 2 * bu,     2 * bv,     seed, tex_size);
    data[63:32]  = level_texel(level, 2 * bu + 1, 2 * bv,     seed, tex_size);
    data[95:64]  = level_texel(level, 2 * bu,     2 * bv + 1, seed, tex_size);
    data[127:96] = level_texel(level, 2 * bu + 1, 2 * bv + 1, seed, tex_size);
    for (int i = 0; i < 4; i++)
      data[32 * i + 30 +: 2] = 2'(random_next());
    return data;
  endfunction

  // ===========================================================================
  // Core port state
  // ===========================================================================

  typedef struct {
    logic [31:0] data;
    logic [39:0] expected;
    int          check;
    int          case_pc;
    int          line;
    bit          marker_valid;
    int          marker;
    bit          peak;
    int          segment;
    bit          stream;
    longint      accept_cycle;
    longint      requests_at_accept;
    longint      eofs_at_accept;
    bit          clean_at_accept;
    texture_t    texture;
    int          line_position;
    bit          level_zero;
    int          check_segment;
  } coordinate_t;

  typedef struct {
    logic [9:0]  tag;
    logic [1:0]  level;
    logic [19:0] address;
    logic [31:0] seed;
    texture_t    texture;
    longint      due;
  } fill_t;

  coordinate_t raster_queue [$];
  coordinate_t raster_current;
  bit          raster_presenting;
  int          raster_gap_left;
  int          pix_stall_left;
  int          request_stall_left;
  coordinate_t in_flight [$];
  logic [39:0] last_pixel_data;

  fill_t       fill_pending [$];
  fill_t       fill_current;
  bit          fill_presenting;
  logic [31:0] texture_seed;

  // Handshake hold tracking
  bit          pix_waiting;
  logic [39:0] pix_waiting_data;
  bit          request_waiting;
  logic [31:0] request_waiting_data;
  bit          released_once;

  // Statistics
  longint      coordinates_accepted;
  longint      case_coordinates_accepted;
  int          case_progress;
  longint      pixels_checked;
  longint      pixels_unchecked;
  longint      fill_requests;
  longint      fill_responses;
  longint      level_requests [LEVELS];
  longint      edge_requests;
  longint      alias_requests;
  int          line_position;
  bit          carried_zero;
  bit          line_level_zero;
  int          level_reset_peak;
  int          fills_outstanding_max;
  longint      progress_cycle;
  int          core_resets;
  int          fabric_resets;

  // Overflow lines, seen as fill requests made while two requests of their
  // set are outstanding
  longint      overflow_requests;
  int          overflow_set_max;
  longint      set_mismatches;

  // Check segments and checkpoints of the cases
  typedef struct {
    int     kind;
    int     case_pc;
    longint count;
    longint first_accept;
    longint last_accept;
    bit     judged;
  } check_segment_t;

  check_segment_t check_segments [$];
  int          check_segment_open;
  longint      checkpoint_fills;
  longint      checkpoint_overflows;
  int          checkpoints_passed;
  int          stream_segments_passed;
  int          bounded_wait_max;
  int          run_fill_delay_low;
  int          run_fill_delay_high;

  // Ready after a core reset, in clk edges from the release of rst_n
  longint      core_release_cycle;
  bit          ready_seen;
  bit          commit_at_release;
  int          rin_ready_edge;
  int          fill_ready_edge;

  // Commit made while a frame is open in the core: the sof pixel has left and
  // the eof coordinate is not yet taken
  bit          frame_open;
  bit          commit_in_frame;
  longint      commit_eof_cycle;
  longint      eofs_accepted;

  // Hit latency
  bit          clean_stream;
  int          hit_latency_max;
  int          hit_latency_min;
  longint      hit_latency_samples;

  // Hit streams of the directed test
  longint      stream_coordinates;
  longint      stream_pixels;
  longint      stream_first_accept;
  longint      stream_last_accept;
  longint      stream_first_pixel;
  longint      stream_last_pixel;
  int          stream_latency_min;
  int          stream_latency_max;

  // Line throughput
  bit          line_active;
  int          line_number;
  longint      line_first_cycle;
  int          line_pixels;
  real         worst_line_throughput;
  int          worst_line_number;
  int          lines_measured;
  longint      line_gap_cycles;

  // Power segments between markers
  real         segment_start_ns [$];
  longint      segment_start_fills [$];
  int          segment_marker [$];
  real         segment_end_ns [$];
  real         fill_response_ns [$];
  bit          fill_response_way [$];
  real         last_pixel_ns;
  real         peak_start_ns;
  real         peak_end_ns;
  bit          in_peak_segment;

  // ===========================================================================
  // Status counter model
  // ===========================================================================

  // FRAMES is checked against two readings of which reset clears it: the
  // core reset (counter in the core) or the fabric reset alone. A read fails
  // only when neither reading allows it. After a core reset the fabric may
  // show the last value from before it until the first new transfer.
  longint      eof_core_epoch;
  longint      eof_fabric_epoch;
  longint      frames_floor_core;
  longint      frames_floor_fabric;
  bit          frames_core_reading_ok;
  bit          frames_fabric_reading_ok;
  longint      stale_floor;
  longint      stale_ceiling;
  bit          stale_open;
  bit          fills_allowed [longint];
  bit          fills_reported [longint];
  longint      fills_frame_start;
  longint      fills_last_frame;
  longint      frames_reads;
  longint      fills_reads;
  longint      status_reads;

  function automatic void check_frames_read(input logic [31:0] value);
    longint v;
    bit core_ok;
    bit fabric_ok;
    bit stale_ok;
    frames_reads++;
    if (value[31:16] != 0)
      fail($sformatf("FRAMES reads %08h, upper bits set", value));
    v = longint'(value[15:0]);
    stale_ok  = stale_open && v >= stale_floor && v <= stale_ceiling;
    if (!stale_ok)
      stale_open = 0;
    core_ok   = (v >= frames_floor_core && v <= eof_core_epoch) || stale_ok;
    fabric_ok = v >= frames_floor_fabric && v <= eof_fabric_epoch;
    if (!core_ok)
      frames_core_reading_ok = 0;
    if (!fabric_ok)
      frames_fabric_reading_ok = 0;
    if (!frames_core_reading_ok && !frames_fabric_reading_ok) begin
      fail($sformatf("FRAMES reads %0d, a value the counter never held (core window %0d..%0d, fabric window %0d..%0d)",
                     v, frames_floor_core, eof_core_epoch, frames_floor_fabric, eof_fabric_epoch));
      frames_core_reading_ok   = 1;
      frames_fabric_reading_ok = 1;
    end
    if (v >= frames_floor_core && v <= eof_core_epoch)
      frames_floor_core = v;
    if (fabric_ok)
      frames_floor_fabric = v;
  endfunction

  function automatic void check_fills_read(input logic [31:0] value);
    longint v;
    fills_reads++;
    if (value[31:16] != 0)
      fail($sformatf("FILLS reads %08h, upper bits set", value));
    v = longint'(value[15:0]);
    if (v != 0 && !fills_allowed.exists(v) && v != ((fill_requests - fills_frame_start) & 16'hFFFF) &&
        !fills_reported.exists(v)) begin
      fills_reported[v] = 1;
      fail($sformatf("FILLS reads %0d, which matches no frame's fill requests at the fill port (previous frame %0d, current frame so far %0d)",
                     v, fills_last_frame, fill_requests - fills_frame_start));
    end
  endfunction

  function automatic void check_status_read(input logic [31:0] value);
    status_reads++;
    if (value[31:1] != 0)
      fail($sformatf("STATUS reads %08h, undefined bits set", value));
  endfunction

  // ===========================================================================
  // Fabric port engine
  // ===========================================================================

  typedef struct {
    int          id;
    bit          write;
    bit          other_slave;
    int          other_waits;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          poll;
    bit          reset_after;
    bit          has_expect;
    bit          expect_error;
    logic [31:0] expect_data;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  bit           address_busy;
  ahb_request_t data_request;
  bit           data_busy;
  int           other_wait_left;
  bit           other_active;
  bit           other_ready;
  bit           error_first_cycle;
  ahb_result_t  ahb_results [int];
  int           ahb_next_id;
  int           poll_rotation;
  longint       ahb_transfers;
  longint       ahb_errors_seen;

  real          commit_write_ns;
  longint       commit_write_edge;

  bit           fabric_reset_request;
  int           fabric_reset_edges;
  int           fabric_reset_left;
  int           fabric_first_access;

  // Address phases that the master drives while hresetn is low
  ahb_request_t reset_phases [$];
  bit           reset_phase_write;
  logic [31:0]  reset_phase_wdata;
  logic [31:0]  hrdata_held;

  // Another slave on the bus drives hready in its own data phase
  assign hready = other_active ? other_ready : hreadyout;

  function automatic ahb_request_t new_request(input bit write, input logic [11:0] address,
                                               input logic [31:0] wdata, input logic [2:0] size);
    ahb_request_t request;
    request             = '{default: '0};
    request.id          = ahb_next_id++;
    request.write       = write;
    request.address     = address;
    request.wdata       = wdata;
    request.size        = size;
    return request;
  endfunction

  // A commit made while a frame is open waits for the frame's eof
  // coordinate, the drain and the 256-cycle end-of-frame sweep, which starts
  // only after the eof pixel has passed the hit decision. STATUS bit 0 can
  // therefore not read 0 within 256 clk cycles of that coordinate.
  function automatic void check_commit_timing(input ahb_request_t request, input logic [31:0] rdata);
    if (request.write && request.address == REG_COMMIT && request.wdata[0] && frame_open)
      commit_in_frame = 1;
    if (!request.write && request.address == REG_STATUS && rdata[0] == 1'b0) begin
      if (commit_in_frame)
        fail("commit completed before the eof coordinate of the frame in which it was written");
      else if (commit_eof_cycle >= 0 && clk_cycle - commit_eof_cycle < SWEEP_CYCLES)
        fail($sformatf("commit completed %0d clk cycles after the eof coordinate of its frame, before the end-of-frame sweep could end",
                       clk_cycle - commit_eof_cycle));
      commit_in_frame  = 0;
      commit_eof_cycle = -1;
    end
  endfunction

  function automatic void complete_data_phase();
    ahb_result_t result;
    result.rdata   = hrdata;
    result.error   = data_request.other_slave ? 1'b0 : hresp;
    result.aborted = 0;
    ahb_transfers++;
    if (result.error)
      ahb_errors_seen++;
    if (!data_request.other_slave && !result.error)
      check_commit_timing(data_request, result.rdata);
    if (!data_request.other_slave && !result.error && data_request.write && data_request.address == REG_COMMIT &&
        data_request.wdata[0]) begin
      commit_write_ns   = $realtime + SAMPLE_LEAD_NS;
      commit_write_edge = hclk_rises + 1;
    end
    if (data_request.has_expect) begin
      string kind;
      kind = "read";
      if (data_request.write)
        kind = "write";
      if (result.error != data_request.expect_error)
        fail($sformatf("AHB %s of 0x%03h size %0d: response %s, expected %s",
                       kind, data_request.address,
                       data_request.size, RESPONSE_NAME[result.error],
                       RESPONSE_NAME[data_request.expect_error]));
      else if (!data_request.write && !result.error && result.rdata !== data_request.expect_data)
        fail($sformatf("AHB read of 0x%03h returns %08h, expected %08h",
                       data_request.address, result.rdata, data_request.expect_data));
    end
    if (data_request.poll && !result.error) begin
      case (data_request.address)
        REG_FRAMES: check_frames_read(result.rdata);
        REG_FILLS:  check_fills_read(result.rdata);
        REG_STATUS: check_status_read(result.rdata);
        default: ;
      endcase
    end else if (data_request.poll) begin
      fail($sformatf("AHB poll of 0x%03h gets ERROR", data_request.address));
    end
    if (!data_request.poll && !data_request.other_slave)
      ahb_results[data_request.id] = result;
    if (data_request.reset_after)
      fabric_reset_request = 1;
  endfunction

  function automatic void abort_request(input ahb_request_t request);
    ahb_result_t result;
    result = '{rdata: '0, error: 1'b0, aborted: 1'b1};
    if (!request.poll && !request.other_slave)
      ahb_results[request.id] = result;
  endfunction

  function automatic void sample_fabric_ports();
    bit slave_data_phase;
    hclk_cycle++;

    // hresetn may act on the next edge, so the check starts one edge in.
    // hrdata holds the value of the last edge before the reset until the
    // first edge after it.
    if (!hresetn) begin
      if (fabric_reset_edges > 0 && hreadyout !== 1'b1)
        fail("hreadyout low during fabric reset");
      if (fabric_reset_edges > 0 && hresp !== 1'b0)
        fail("hresp ERROR during fabric reset");
      if (fabric_reset_edges == 0)
        hrdata_held = hrdata;
      else if (hrdata !== hrdata_held) begin
        fail($sformatf("hrdata changes from %08h to %08h at hclk edge %0d of a fabric reset",
                       hrdata_held, hrdata, fabric_reset_edges));
        hrdata_held = hrdata;
      end
      fabric_reset_edges++;
      return;
    end
    if (fabric_reset_edges > 0 && hrdata !== hrdata_held)
      fail($sformatf("hrdata changes from %08h to %08h at the last hclk edge of a fabric reset",
                     hrdata_held, hrdata));
    fabric_reset_edges = 0;
    if ($isunknown({hreadyout, hresp, hrdata}))
      fail("X on an AHB output");

    slave_data_phase = data_busy && !data_request.other_slave;
    if (!slave_data_phase) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("hreadyout low or ERROR with no transfer to the slave in its data phase");
    end else if (hresp && !hreadyout) begin
      if (error_first_cycle)
        fail("ERROR first cycle repeated");
      error_first_cycle = 1;
    end else if (hresp && hreadyout) begin
      if (!error_first_cycle)
        fail("ERROR response in a single cycle");
    end else if (error_first_cycle) begin
      fail("ERROR response not completed in the next cycle");
    end

    if (hready) begin
      if (data_busy)
        complete_data_phase();
      error_first_cycle = 0;
      data_busy         = address_busy;
      data_request      = address_request;
      address_busy      = 0;
      if (data_busy && data_request.other_slave)
        other_wait_left = data_request.other_waits;
    end
  endfunction

  function automatic void drive_idle_bus();
    hsel      = random_chance(50);
    htrans    = 2'b00;
    haddr     = 12'(random_next());
    hwrite    = random_chance(50);
    hsize     = 3'(random_next());
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
  endfunction

  // A master may go on driving transfers while hresetn is low, and the
  // slave must accept none: queued phases first, then random ones. The
  // power-up reset keeps an idle bus, so that the stimulus of the runs that
  // give the figures, which have no later reset, does not move.
  function automatic void drive_reset_bus();
    ahb_request_t phase;
    bit           write_before;
    logic [31:0]  wdata_before;
    write_before = reset_phase_write;
    wdata_before = reset_phase_wdata;
    other_active = 0;
    if (reset_phases.size() > 0) begin
      phase     = reset_phases.pop_front();
      hsel      = 1'b1;
      htrans    = 2'b10;
      haddr     = phase.address;
      hwrite    = phase.write;
      hsize     = phase.size;
      hburst    = 3'b000;
      hprot     = 4'b0011;
      hmastlock = 1'b0;
      reset_phase_write = phase.write;
      reset_phase_wdata = phase.wdata;
    end else begin
      drive_idle_bus();
      if (fabric_resets > 0 && random_chance(50))
        htrans = 2'b10;
      reset_phase_write = 0;
    end
    hwdata = write_before ? wdata_before : random_next();
  endfunction

  function automatic void push_first_accesses();
    ahb_request_t request;
    logic [31:0]  value;
    if (fabric_first_access == FIRST_ACCESS_COMMIT) begin
      request                = new_request(1, REG_COMMIT, 32'h1, 3'd2);
      request.has_expect     = 1;
      commit_may_be_pending  = 1;
      ahb_queue.push_front(request);
      request                = new_request(0, REG_STATUS, 32'h0, 3'd2);
      request.has_expect     = 1;
      request.expect_data    = 32'h1;
      ahb_queue.insert(1, request);
    end else begin
      value = register_image.exists(int'(REG_KEY_GAIN)) ? register_image[int'(REG_KEY_GAIN)] : 32'h0;
      request                = new_request(1, REG_KEY_GAIN, value ^ 32'h0000_A5C3, 3'd2);
      request.has_expect     = 1;
      ahb_queue.push_front(request);
      request                = new_request(0, REG_KEY_GAIN, 32'h0, 3'd2);
      request.has_expect     = 1;
      request.expect_data    = (value ^ 32'h0000_A5C3) & 32'h0000_FFFF;
      ahb_queue.insert(1, request);
      request                = new_request(1, REG_KEY_GAIN, value, 3'd2);
      request.has_expect     = 1;
      ahb_queue.insert(2, request);
    end
  endfunction

  function automatic void on_fabric_reset_asserted();
    fabric_resets++;
    while (ahb_queue.size() > 0)
      abort_request(ahb_queue.pop_front());
    if (address_busy)
      abort_request(address_request);
    if (data_busy)
      abort_request(data_request);
    address_busy        = 0;
    data_busy           = 0;
    other_active        = 0;
    error_first_cycle   = 0;
    frames_floor_core   = 0;
    frames_floor_fabric = 0;
    eof_fabric_epoch    = 0;
    commit_in_frame     = 0;
    commit_eof_cycle    = -1;
    if (!rst_n)
      commit_may_be_pending = 0;
    sequencer_interrupt |= KIND_FABRIC;
  endfunction

  function automatic void drive_fabric_ports();
    // hresetn stays low for RESET_HCLK_CYCLES edges after the one it follows
    if (fabric_reset_request && hresetn) begin
      hresetn              = 1'b0;
      fabric_reset_left    = RESET_HCLK_CYCLES;
      fabric_reset_request = 0;
      on_fabric_reset_asserted();
    end else if (!hresetn && fabric_reset_left > 0) begin
      fabric_reset_left--;
    end
    if (!hresetn) begin
      if (fabric_reset_left == 0) begin
        hresetn = 1'b1;
        reset_phases.delete();
        push_first_accesses();
      end else begin
        drive_reset_bus();
        return;
      end
    end

    if (data_busy && data_request.write && !data_request.other_slave)
      hwdata = data_request.wdata;
    else
      hwdata = random_next();

    other_active = data_busy && data_request.other_slave;
    if (other_active) begin
      other_ready = other_wait_left == 0;
      if (other_wait_left > 0)
        other_wait_left--;
    end

    if (!address_busy) begin
      if (ahb_queue.size() == 0 && poll_enabled) begin
        ahb_request_t poll;
        case (poll_rotation)
          0:       poll = new_request(0, REG_FRAMES, 32'h0, 3'd2);
          1:       poll = new_request(0, REG_FILLS,  32'h0, 3'd2);
          default: poll = new_request(0, REG_STATUS, 32'h0, 3'd2);
        endcase
        poll.poll     = 1;
        poll_rotation = (poll_rotation + 1) % 3;
        ahb_queue.push_back(poll);
      end
      if (ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_busy    = 1;
      end
    end

    if (address_busy) begin
      hsel      = !address_request.other_slave;
      htrans    = 2'b10;
      haddr     = address_request.address;
      hwrite    = address_request.write;
      hsize     = address_request.size;
      hburst    = 3'b000;
      hprot     = 4'b0011;
      hmastlock = 1'b0;
    end else begin
      drive_idle_bus();
    end
  endfunction

  // ===========================================================================
  // Line rate test over whole frames, not one of the sign-off bench runs
  // ===========================================================================

  // The rate of a line is 1920 over the cycles from the edge that accepts its
  // sol coordinate to the edge that accepts the next line's. The last line of
  // the frame ends at the edge after its eol coordinate, since the frame
  // sweep follows it.
  localparam int          RATE_WIDTH          = 1920;
  localparam int          RATE_LINE_CYCLES    = 8000;
  localparam string       RATE_NAMES [18]     = '{"CTRL", "CENTER", "INV_RADIUS", "KEY_GAIN", "LIGHT_XY",
                                                  "LIGHT_Z", "M00", "M01", "M02", "M10", "M11", "M12",
                                                  "M20", "M21", "M22", "TEX_SIZE", "U_MAP", "V_MAP"};
  localparam logic [11:0] RATE_ADDRESSES [18] = '{12'h004, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                                                  12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054,
                                                  12'h058, 12'h05C, 12'h060, 12'h070, 12'h074, 12'h078};

  logic [31:0] rate_registers [int];
  logic [31:0] rate_texture_seed;
  int          rate_first_line;
  int          rate_last_line;
  int          rate_open_line;
  int          rate_open_pixels;
  longint      rate_open_cycle;
  longint      rate_open_fills;
  longint      rate_gap_cycles;
  int          rate_trace_line;
  longint      rate_last_accept;
  int          rate_segment_stalls [RATE_WIDTH / 64];
  int          rate_cycles [int];
  longint      rate_out_first [int];
  longint      rate_out_last [int];

  function automatic void configure_line_rate();
    logic [31:0] value;
    foreach (RATE_NAMES[i])
      if ($value$plusargs({RATE_NAMES[i], "=%h"}, value))
        rate_registers[int'(RATE_ADDRESSES[i])] = value;
      else
        fail({"line_rate needs +", RATE_NAMES[i], "=<hex>"});
    if (!$value$plusargs("texture_seed=%h", rate_texture_seed))
      rate_texture_seed = 32'h44;
    if (!$value$plusargs("first_line=%d", rate_first_line))
      rate_first_line = 0;
    if (!$value$plusargs("last_line=%d", rate_last_line))
      rate_last_line = 1079;
    if (rate_first_line < 0 || rate_last_line > 1079 || rate_first_line > rate_last_line)
      fail($sformatf("line range %0d to %0d is outside 0 to 1079", rate_first_line, rate_last_line));
    begin
      string order;
      if (!$value$plusargs("fill_order=%s", order))
        order = "due";
      if (order != "due" && order != "oldest")
        fail({"fill_order must be due or oldest, not ", order});
      oldest_first = order == "oldest";
    end
    if (!$value$plusargs("trace_line=%d", rate_trace_line))
      rate_trace_line = -1;
    run_limit_cycles = longint'(rate_last_line - rate_first_line + 1) * RATE_LINE_CYCLES + 100000;
    rate_open_line   = -1;
    rate_gap_cycles  = 0;
  endfunction

  function automatic void line_rate_close(input longint end_cycle);
    real rate;
    if (rate_open_pixels != RATE_WIDTH)
      fail($sformatf("line %0d has %0d coordinates, not %0d", rate_open_line, rate_open_pixels, RATE_WIDTH));
    rate_cycles[rate_open_line] = int'(end_cycle - rate_open_cycle);
    rate = real'(RATE_WIDTH) / real'(end_cycle - rate_open_cycle);
    $display("RATE line %0d cycles %0d rate %.4f fills %0d", rate_open_line, end_cycle - rate_open_cycle, rate,
             fill_requests - rate_open_fills);
    if (rate_open_line == rate_trace_line)
      foreach (rate_segment_stalls[i])
        $display("RATE trace line %0d pixels %0d to %0d stall cycles %0d", rate_open_line, 64 * i, 64 * i + 63,
                 rate_segment_stalls[i]);
    rate_open_line = -1;
  endfunction

  function automatic void line_rate_accept(input coordinate_t item);
    // Cycles between one coordinate of the traced line and the next, by
    // 64-pixel segment
    if (rate_open_line == rate_trace_line && rate_open_pixels > 0)
      rate_segment_stalls[(rate_open_pixels - 1) / 64] += int'(clk_cycle - rate_last_accept - 1);
    rate_last_accept = clk_cycle;

    if (item.data[27]) begin
      if (rate_open_line >= 0)
        line_rate_close(clk_cycle);
      rate_open_line      = int'(item.data[23:12]);
      rate_open_pixels    = 0;
      rate_open_cycle     = clk_cycle;
      rate_open_fills     = fill_requests;
      rate_segment_stalls = '{default: 0};
    end
    if (rate_open_line >= 0)
      rate_open_pixels++;
    if (item.data[26] && rate_open_line >= 0)
      line_rate_close(clk_cycle + 1);
  endfunction

  // First and last pixel of each line at pix, for the output-side figure
  function automatic void line_rate_pixel(input coordinate_t item);
    int line;
    line = int'(item.data[23:12]);
    if (item.data[27])
      rate_out_first[line] = clk_cycle;
    if (item.data[28])
      rate_out_last[line] = clk_cycle;
  endfunction

  // rin_valid is stable at the clk edge, one drive delay before it changes
  task automatic line_rate_gaps();
    forever begin
      @(posedge clk);
      if (rate_open_line >= 0 && !rin_valid)
        rate_gap_cycles++;
    end
  endtask

  task automatic line_rate_test();
    bit interrupted;
    if (error_count > 0)
      return;
    fork
      line_rate_gaps();
    join_none

    // Configuration
    register_image.delete();
    foreach (rate_registers[address])
      register_image[address] = rate_registers[address];
    program_image(interrupted);
    if (!interrupted)
      sequencer_commit(interrupted);
    if (interrupted) begin
      fail("reset during the line rate test");
      return;
    end
    texture_seed = rate_texture_seed;
    $display("NOTE line rate: lines %0d to %0d, texture seed %08h, fill responses %0s first", rate_first_line,
             rate_last_line, rate_texture_seed, oldest_first ? "oldest" : "earliest due");

    // One frame, a coordinate offered in every cycle
    for (int y = rate_first_line; y <= rate_last_line; y++)
      for (int x = 0; x < RATE_WIDTH; x++) begin
        coordinate_t item;
        item          = '{default: '0};
        item.data     = 32'(y << 12 | x);
        item.data[25] = y == rate_first_line && x == 0;
        item.data[26] = y == rate_last_line && x == RATE_WIDTH - 1;
        item.data[27] = x == 0;
        item.data[28] = x == RATE_WIDTH - 1;
        item.check    = is_inside(x, y) ? CHECK_NONE : CHECK_BACKGROUND;
        item.case_pc  = -1;
        item.line     = -1;
        item.texture  = working_texture;
        push_coordinate(item, interrupted);
        if (error_count >= ERROR_STOP_COUNT)
          return;
      end
    wait_drained(interrupted);
    end_of_case_checks();
  endtask

  function automatic void line_rate_report();
    int  worst_line;
    real worst_rate;
    int  under;
    int  missing;
    worst_line = -1;
    worst_rate = 2.0;
    under      = 0;
    missing    = 0;
    for (int y = rate_first_line; y <= rate_last_line; y++) begin
      real rate;
      if (!rate_cycles.exists(y)) begin
        missing++;
        continue;
      end
      rate = real'(RATE_WIDTH) / real'(rate_cycles[y]);
      if (rate < THROUGHPUT_LIMIT)
        under++;
      if (rate < worst_rate) begin
        worst_rate = rate;
        worst_line = y;
      end
      if (rate_out_first.exists(y) && rate_out_first.exists(y + 1) && y < rate_last_line)
        $display("RATE out line %0d cycles %0d rate %.4f", y, rate_out_first[y + 1] - rate_out_first[y],
                 real'(RATE_WIDTH) / real'(rate_out_first[y + 1] - rate_out_first[y]));
      else if (rate_out_first.exists(y) && rate_out_last.exists(y))
        $display("RATE out line %0d cycles %0d rate %.4f", y, rate_out_last[y] - rate_out_first[y] + 1,
                 real'(RATE_WIDTH) / real'(rate_out_last[y] - rate_out_first[y] + 1));
    end
    if (missing > 0)
      fail($sformatf("%0d of lines %0d to %0d have no rate", missing, rate_first_line, rate_last_line));
    if (rate_gap_cycles != 0)
      fail($sformatf("rin_valid was low in %0d cycles of measured lines", rate_gap_cycles));
    if (worst_line >= 0)
      $display("RATE worst line %0d rate %.4f, %0d of %0d lines under %.2f", worst_line, worst_rate, under,
               rate_last_line - rate_first_line + 1, THROUGHPUT_LIMIT);
  endfunction

  // ===========================================================================
  // Core port engine
  // ===========================================================================

  // A case line runs from its sol coordinate to the next sol coordinate, or
  // for the last line of a frame to the edge after its eof coordinate.
  function automatic void line_close(input longint end_cycle);
    real throughput;
    throughput = real'(line_pixels) / real'(end_cycle - line_first_cycle);
    lines_measured++;
    if (test_name == "workload")
      $display("NOTE line %0d: %0d pixels in %0d cycles, %.4f per cycle, %0d fill requests so far", line_number,
               line_pixels, end_cycle - line_first_cycle, throughput, fill_requests);
    if (throughput < worst_line_throughput) begin
      worst_line_throughput = throughput;
      worst_line_number     = line_number;
    end
    line_active = 0;
  endfunction

  function automatic void accept_coordinate();
    coordinate_t item;
    item                       = raster_current;
    item.accept_cycle          = clk_cycle;
    item.requests_at_accept    = fill_requests;
    item.eofs_at_accept        = eofs_accepted;
    // The first 16 coordinates of a line read the carried level, which is
    // known to be 0 from a frame start or a core reset until a line long
    // enough to decide a level has passed
    if (item.data[27] && line_position > LEVEL_ZERO_SPAN)
      carried_zero = 0;
    if (item.data[25])
      carried_zero = 1;
    if (item.data[27])
      line_level_zero = carried_zero;
    item.line_position         = item.data[27] ? 0 : line_position;
    line_position              = item.line_position + 1;
    item.level_zero            = line_level_zero && item.line_position < LEVEL_ZERO_SPAN;
    if (item.check_segment > 0)
      segment_accept(item.check_segment - 1);

    // An all-hit stream starts at an empty pipeline with no fill outstanding
    if (in_flight.size() == 0 && fill_pending.size() == 0 && !fill_presenting && !request_waiting)
      clean_stream = 1;
    item.clean_at_accept = clean_stream;
    item.segment = segment_start_ns.size() - 1;
    if (item.case_pc >= 0 && item.marker_valid)
      item.segment++;
    in_flight.push_back(item);
    raster_presenting = 0;
    coordinates_accepted++;
    progress_cycle = clk_cycle;

    if (item.stream) begin
      if (stream_coordinates == 0)
        stream_first_accept = clk_cycle;
      stream_last_accept = clk_cycle;
      stream_coordinates++;
    end

    if (item.data[26]) begin
      eof_core_epoch++;
      eof_fabric_epoch++;
      eofs_accepted++;
      frame_open = 0;
      if (commit_in_frame) begin
        commit_in_frame  = 0;
        commit_eof_cycle = clk_cycle;
      end
    end

    if (test_name == "line_rate")
      line_rate_accept(item);
    if (item.case_pc < 0)
      return;
    case_coordinates_accepted++;
    if (item.line > case_progress)
      case_progress = item.line;
    if (item.peak && peak_start_ns < 0.0)
      peak_start_ns = $realtime;
    if (item.marker_valid) begin
      segment_start_ns.push_back($realtime);
      segment_start_fills.push_back(fill_responses);
      segment_marker.push_back(item.marker);
    end

    // Line rate
    if (item.data[27]) begin
      if (line_active)
        line_close(clk_cycle);
      line_active      = 1;
      line_number      = int'(item.data[23:12]);
      line_first_cycle = clk_cycle;
      line_pixels      = 0;
    end
    if (line_active)
      line_pixels++;
    if (item.data[26] && line_active)
      line_close(clk_cycle + 1);
  endfunction

  function automatic void take_pixel();
    coordinate_t item;
    bit          good;
    last_pixel_ns = $realtime;
    progress_cycle = clk_cycle;
    if (in_flight.size() == 0) begin
      fail($sformatf("pixel %010h with no coordinate outstanding", pix_data));
      return;
    end
    item = in_flight.pop_front();
    if (test_name == "line_rate")
      line_rate_pixel(item);
    last_pixel_data = pix_data;
    if (item.peak)
      peak_end_ns = $realtime;
    if (item.segment >= 0) begin
      while (segment_end_ns.size() <= item.segment)
        segment_end_ns.push_back(-1.0);
      segment_end_ns[item.segment] = $realtime;
    end
    if (item.data[25] && !item.data[26] && item.eofs_at_accept == eofs_accepted)
      frame_open = 1;

    case (item.check)
      CHECK_EXACT:      good = pix_data === item.expected;
      CHECK_BACKGROUND: good = pix_data === BACKGROUND;
      CHECK_EITHER:     good = pix_data === item.expected || pix_data === BACKGROUND;
      default:          good = 1;
    endcase
    if (item.check == CHECK_NONE)
      pixels_unchecked++;
    else
      pixels_checked++;
    if (!good) begin
      logic [39:0] expected;
      expected = item.check == CHECK_BACKGROUND ? BACKGROUND : item.expected;
      fail($sformatf("pixel mismatch at x %0d y %0d (expected.hex line %0d, accepted clk %0d): got %010h, expected %010h",
                     item.data[11:0], item.data[23:12], item.line, item.accept_cycle, pix_data, expected));
    end

    if (item.clean_at_accept && item.requests_at_accept == fill_requests && item.case_pc >= 0) begin
      int latency;
      latency = int'(clk_cycle - item.accept_cycle);
      hit_latency_samples++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
      if (latency < hit_latency_min)
        hit_latency_min = latency;
    end

    if (item.stream) begin
      if (stream_pixels == 0)
        stream_first_pixel = clk_cycle;
      stream_last_pixel = clk_cycle;
      stream_pixels++;
      if (item.requests_at_accept == fill_requests) begin
        int latency;
        latency = int'(clk_cycle - item.accept_cycle);
        if (latency > stream_latency_max)
          stream_latency_max = latency;
        if (latency < stream_latency_min)
          stream_latency_min = latency;
      end
    end

    if (item.data[26]) begin
      longint count;
      count = fill_requests - fills_frame_start;
      fills_allowed[count & 16'hFFFF] = 1;
      if (item.data[24])
        fills_allowed[(count + fills_last_frame) & 16'hFFFF] = 1;
      fills_last_frame = count;
      fills_frame_start    = fill_requests;
    end
  endfunction

  // Texture of the pixels in flight. A commit copies only into an empty
  // pipeline, so every pixel that can read texels shares one.
  function automatic bit requesting_texture(output texture_t texture, output bit level_zero);
    bit found;
    found      = 0;
    texture    = '0;
    level_zero = 1;
    foreach (in_flight[i]) begin
      if (in_flight[i].check == CHECK_BACKGROUND)
        continue;
      if (found && in_flight[i].texture != texture)
        fail($sformatf("fill request while pixels of two configurations are in flight (TEX_SIZE %08h and %08h)",
                       texture.size, in_flight[i].texture.size));
      if (!in_flight[i].level_zero)
        level_zero = 0;
      texture = in_flight[i].texture;
      found   = 1;
    end
    return found;
  endfunction

  function automatic void take_fill_request();
    logic [9:0]  bu;
    logic [9:0]  bv;
    texture_t    texture;
    bit          level_zero;
    int          width;
    int          height;
    bit          wrapped;
    fill_t       fill;
    fill_requests++;
    level_requests[fill_req_level]++;
    clean_stream = 0;
    bu = fill_req_addr[9:0];
    bv = fill_req_addr[19:10];
    if (bv > 10'd767)
      fail($sformatf("fill request for block bu %0d bv %0d, outside 0..1023 x 0..767",
                     bu, bv));

    // The block must lie inside its level, and a line's first two spans read
    // level 0. A longitude mapping beyond u_scale <= 16 W and u_offset < 16 W
    // may name any column.
    if (!requesting_texture(texture, level_zero)) begin
      fail($sformatf("fill request for level %0d block bu %0d bv %0d with no sphere pixel in flight",
                     fill_req_level, bu, bv));
    end else begin
      width   = level_width(texture.size, fill_req_level);
      height  = level_height(texture.size, fill_req_level);
      wrapped = int'(texture.u_map[15:0]) <= 16 * level_width(texture.size, 0) &&
                int'(texture.u_map[31:16]) < 16 * level_width(texture.size, 0);
      if ((wrapped && 2 * int'(bu) >= width) || 2 * int'(bv) >= height)
        fail($sformatf("fill request for level %0d block bu %0d bv %0d, outside the level's %0d x %0d texels",
                       fill_req_level, bu, bv, width, height));
      if (2 * int'(bu) + 2 == width || 2 * int'(bv) + 2 == height)
        edge_requests++;
      if (level_zero && fill_req_level != 2'd0)
        fail($sformatf("fill request at level %0d while every pixel in flight is among the first %0d coordinates of a line that starts at level 0",
                       fill_req_level, LEVEL_ZERO_SPAN));
    end

    // A wrong set is reported once, so that the other checks go on
    if (fill_req_tag[7:0] !== block_set(bu, bv)) begin
      if (set_mismatches == 0)
        fail($sformatf("fill request for level %0d block bu %0d bv %0d carries set %02h in its tag, not the block's set %02h",
                       fill_req_level, bu, bv, fill_req_tag[7:0], block_set(bu, bv)));
      set_mismatches++;
    end
    count_overflow_request();

    foreach (fill_pending[i]) begin
      if (fill_pending[i].tag == fill_req_tag)
        fail($sformatf("fill request tag %03h issued while a request with that tag is outstanding", fill_req_tag));
      if (fill_pending[i].address == fill_req_addr && fill_pending[i].level == fill_req_level)
        fail($sformatf("second fill request for level %0d block bu %0d bv %0d while the first is outstanding",
                       fill_req_level, bu, bv));
      else if (fill_pending[i].address == fill_req_addr)
        alias_requests++;
    end
    if (fill_presenting && fill_current.address == fill_req_addr && fill_current.level == fill_req_level)
      fail($sformatf("second fill request for level %0d block bu %0d bv %0d while its response is being presented",
                     fill_req_level, bu, bv));
    if (fill_presenting && fill_current.tag == fill_req_tag)
      fail($sformatf("fill request tag %03h issued while its response is being presented", fill_req_tag));
    if (fill_req_level > level_reset_peak)
      level_reset_peak = fill_req_level;
    fill.tag      = fill_req_tag;
    fill.level    = fill_req_level;
    fill.address  = fill_req_addr;
    fill.seed     = texture_seed;
    fill.texture  = texture;
    fill.due      = clk_cycle + longint'(random_range(fill_delay_low, fill_delay_high));
    fill_pending.push_back(fill);
    if (fill_pending.size() > fills_outstanding_max)
      fills_outstanding_max = fill_pending.size();
  endfunction

  // Set of a block (set function k27)
  function automatic logic [7:0] block_set(input logic [9:0] bu, input logic [9:0] bv);
    logic [5:0] hashed;
    hashed = 6'(bu[6:1] + 6'd27 * bv[6:1]);
    return {hashed[5:4], bv[0], hashed[3:0], bu[0]};
  endfunction

  // A way has at most one fill outstanding, so a request made while two of
  // its set are outstanding fills an overflow line. A set holds two ways
  // and lends each to at most one overflow line, and four overflow lines
  // exist.
  function automatic void count_overflow_request();
    int per_set [int];
    int excess;
    foreach (fill_pending[i])
      per_set[int'(fill_pending[i].tag[7:0])]++;
    if (fill_presenting)
      per_set[int'(fill_current.tag[7:0])]++;
    if (per_set.exists(int'(fill_req_tag[7:0])) && per_set[int'(fill_req_tag[7:0])] >= 2) begin
      overflow_requests++;
      checkpoint_overflows++;
    end
    per_set[int'(fill_req_tag[7:0])]++;
    if (per_set[int'(fill_req_tag[7:0])] > overflow_set_max)
      overflow_set_max = per_set[int'(fill_req_tag[7:0])];
    if (per_set[int'(fill_req_tag[7:0])] > SET_FILLS_LIMIT)
      fail($sformatf("fill request %03h makes %0d requests of set %02h outstanding, more than two ways and two overflow lines",
                     fill_req_tag, per_set[int'(fill_req_tag[7:0])], fill_req_tag[7:0]));
    excess = 0;
    foreach (per_set[set_index])
      if (per_set[set_index] > 2)
        excess += per_set[set_index] - 2;
    if (excess > OVERFLOW_LINES)
      fail($sformatf("fill request %03h leaves %0d requests outstanding beyond two per set, more than the %0d overflow lines",
                     fill_req_tag, excess, OVERFLOW_LINES));
  endfunction

  function automatic void sample_core_ports();
    longint edge_number;
    clk_cycle++;

    // At power-up rst_n is low from time 0 with no falling edge, so the
    // registers take their reset only at the first clk edge. Judge the ports
    // from the second edge on; a reset asserted later acts at once.
    if (!rst_n && clk_cycle == 1) begin
      pix_waiting     = 0;
      request_waiting = 0;
      return;
    end

    if (!rst_n) begin
      if (rin_ready)
        fail("rin_ready high during core reset");
      if (fill_rsp_ready)
        fail("fill_rsp_ready high during core reset");
      if (fill_req_valid)
        fail("fill_req_valid high during core reset");
      if (pix_valid)
        fail("pix_valid high during core reset");
      pix_waiting     = 0;
      request_waiting = 0;
      return;
    end

    if (released_once && $isunknown({rin_ready, fill_req_valid, fill_req_addr, fill_req_level, fill_req_tag,
                                     fill_rsp_ready, pix_valid, pix_data}))
      fail("X on a core output after reset");

    // Ready edges after the release of rst_n. fill_rsp_ready is low during
    // the reset sweep alone, so it rises at exactly one edge and stays high.
    edge_number = clk_cycle - core_release_cycle;
    if (released_once && fill_rsp_ready !== (edge_number >= FILL_READY_EDGE)) begin
      if (edge_number < FILL_READY_EDGE)
        fail($sformatf("fill_rsp_ready high at clk edge %0d after rst_n rises, before the reset sweep ends (edge %0d)",
                       edge_number, FILL_READY_EDGE));
      else if (edge_number == FILL_READY_EDGE || fill_ready_edge < 0)
        fail($sformatf("fill_rsp_ready low at clk edge %0d after rst_n rises, after the reset sweep", edge_number));
      else
        fail($sformatf("fill_rsp_ready falls at clk edge %0d after rst_n rises, outside the reset sweep", edge_number));
    end
    if (!ready_seen) begin
      if (fill_rsp_ready && fill_ready_edge < 0)
        fill_ready_edge = int'(edge_number);
      if (rin_ready && edge_number < RIN_READY_EDGE)
        fail($sformatf("rin_ready high at clk edge %0d after rst_n rises, before the reset sweep ends (edge %0d)",
                       edge_number, RIN_READY_EDGE));
      if (commit_may_be_pending)
        commit_at_release = 1;
      if (rin_ready && rin_ready_edge < 0) begin
        rin_ready_edge = int'(edge_number);
        if (!commit_at_release && rin_ready_edge != RIN_READY_EDGE)
          fail($sformatf("rin_ready rises at clk edge %0d after rst_n rises with no commit pending, not at edge %0d",
                         rin_ready_edge, RIN_READY_EDGE));
      end
      if (rin_ready_edge >= 0 && fill_ready_edge >= 0) begin
        ready_seen = 1;
        if (core_resets == 0)
          $display("NOTE after the power-up reset fill_rsp_ready is high from clk edge %0d and rin_ready from edge %0d",
                   fill_ready_edge, rin_ready_edge);
      end
    end

    // Valid held with data stable
    if (pix_waiting && (!pix_valid || pix_data !== pix_waiting_data))
      fail($sformatf("pix_valid dropped or pix_data changed before pix_ready (held %010h)", pix_waiting_data));
    if (request_waiting && (!fill_req_valid || {fill_req_level, fill_req_addr, fill_req_tag} !== request_waiting_data))
      fail("fill_req_valid dropped or fill request changed before fill_req_ready");
    pix_waiting          = pix_valid && !pix_ready;
    pix_waiting_data     = pix_data;
    request_waiting      = fill_req_valid && !fill_req_ready;
    request_waiting_data = {fill_req_level, fill_req_addr, fill_req_tag};

    // Transfers at this edge
    if (line_active && !rin_valid)
      line_gap_cycles++;
    if (rin_valid && rin_ready)
      accept_coordinate();
    if (pix_valid && pix_ready)
      take_pixel();
    if (fill_req_valid && fill_req_ready)
      take_fill_request();
    if (fill_rsp_valid && fill_rsp_ready) begin
      fill_presenting = 0;
      fill_responses++;
      fill_response_ns.push_back($realtime);
      fill_response_way.push_back(fill_rsp_tag[8]);
    end
  endfunction

  function automatic void drive_core_ports();
    // Raster source
    if (!raster_presenting && raster_queue.size() > 0) begin
      if (raster_gap_left > 0) begin
        raster_gap_left--;
      end else if (raster_gap_percent > 0 && random_chance(raster_gap_percent)) begin
        raster_gap_left = random_range(0, 3);
      end else begin
        raster_current    = raster_queue.pop_front();
        raster_presenting = 1;
      end
    end
    rin_valid = raster_presenting;
    rin_data  = raster_presenting ? raster_current.data : random_next();

    // Pixel sink
    if (pix_stall_left > 0)
      pix_stall_left--;
    else if (burst_stalls && random_chance(1) && random_chance(20))
      pix_stall_left = random_range(50, 400);
    pix_ready = !rst_n || (pix_stall_left == 0 && random_chance(pix_ready_percent));

    // Frame store: requests
    if (request_stall_left > 0)
      request_stall_left--;
    else if (burst_stalls && random_chance(1) && random_chance(20))
      request_stall_left = random_range(20, 200);
    fill_req_ready = !rst_n || (request_stall_left == 0 && random_chance(fill_ready_percent));

    // Frame store: responses, earliest due first or oldest due first
    if (!rst_n) begin
      fill_rsp_valid = 1'b1;
      fill_rsp_tag   = 10'(random_next());
      fill_rsp_data  = {random_next(), random_next(), random_next(), random_next()};
      return;
    end
    if (!fill_presenting) begin
      int     pick;
      longint earliest;
      pick     = -1;
      earliest = clk_cycle + 1;
      foreach (fill_pending[i])
        if (fill_pending[i].due < earliest && !(oldest_first && pick >= 0)) begin
          earliest = fill_pending[i].due;
          pick     = i;
        end
      if (pick >= 0) begin
        fill_current    = fill_pending[pick];
        fill_pending.delete(pick);
        fill_presenting = 1;
        fill_rsp_data   = block_texels(fill_current.level, fill_current.address, fill_current.seed,
                                       fill_current.texture.size);
        fill_rsp_tag    = fill_current.tag;
      end
    end
    fill_rsp_valid = fill_presenting;
    if (!fill_presenting) begin
      fill_rsp_tag  = 10'(random_next());
      fill_rsp_data = {random_next(), random_next(), random_next(), random_next()};
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  task automatic run_core_clock();
    real half;
    half = clk_period_ns / 2.0;
    forever begin
      #(half - SAMPLE_LEAD_NS);
      sample_core_ports();
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(DRIVE_DELAY_NS);
      drive_core_ports();
      #(half - DRIVE_DELAY_NS);
      clk = 1'b0;
    end
  endtask

  // The period is read every cycle, and a stretch lengthens one low phase,
  // so that a test can lock hclk to clk at a chosen phase.
  task automatic run_fabric_clock();
    real half;
    #(hclk_phase_ns);
    forever begin
      half = hclk_period_ns / 2.0;
      #(half - SAMPLE_LEAD_NS);
      sample_fabric_ports();
      #(SAMPLE_LEAD_NS);
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      hclk_rises++;
      #(DRIVE_DELAY_NS);
      drive_fabric_ports();
      #(half - DRIVE_DELAY_NS + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
      hclk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Coordinate presented from the assertion of rst_n until it is taken. It
  // closes a frame of its own so that a commit can complete behind it, and
  // it is the first coordinate of a frame of the case, so that it reads
  // level 0 as there.
  function automatic coordinate_t probe_coordinate(input int pc_hint, input int check);
    coordinate_t item;
    logic [31:0] data;
    item = '{default: '0};
    data = 32'h0;
    if (pc_hint >= 0 && pc_hint < case_length && case_words[pc_hint][63:56] == 8'h03)
      data[23:0] = case_words[pc_hint][23:0];
    data[28:25]   = 4'b1111;
    item.data     = data;
    item.check    = check;
    item.case_pc  = -1;
    item.line     = -1;

    // It reads texels only under a commit taken again after the reset,
    // which copies the shadow registers
    item.texture  = image_texture();
    if (check == CHECK_EITHER)
      item.expected = expected_pixels[sequence_at(pc_hint)][39:0];
    return item;
  endfunction

  function automatic void on_core_reset_asserted();
    int lost_pc;
    int hint;
    int check;
    core_resets++;
    if (!hresetn)
      commit_may_be_pending = 0;

    // Oldest coordinate whose pixel is lost
    lost_pc = -1;
    foreach (in_flight[i])
      if (in_flight[i].case_pc >= 0 && (lost_pc < 0 || in_flight[i].case_pc < lost_pc))
        lost_pc = in_flight[i].case_pc;
    if (raster_presenting && raster_current.case_pc >= 0 && (lost_pc < 0 || raster_current.case_pc < lost_pc))
      lost_pc = raster_current.case_pc;
    foreach (raster_queue[i])
      if (raster_queue[i].case_pc >= 0 && (lost_pc < 0 || raster_queue[i].case_pc < lost_pc))
        lost_pc = raster_queue[i].case_pc;
    if (lost_pc < 0)
      lost_pc = sequencer_pc;
    lost_pc = frame_start(lost_pc);
    if (rewind_pc < 0 || lost_pc < rewind_pc)
      rewind_pc = lost_pc;

    in_flight.delete();
    raster_queue.delete();
    fill_pending.delete();
    fill_presenting  = 0;
    line_active      = 0;
    raster_gap_left  = 0;
    frame_open       = 0;
    commit_in_frame  = 0;
    commit_eof_cycle = -1;

    line_position    = 0;
    carried_zero     = 1;
    line_level_zero  = 1;
    hint  = sweep_config_final ? frame_start(final_probe_pc) : rewind_pc;
    if (!commit_may_be_pending)
      check = CHECK_BACKGROUND;
    else if (sweep_config_final && final_probe_pc >= 0)
      check = CHECK_EITHER;
    else
      check = CHECK_NONE;
    raster_current    = probe_coordinate(hint, check);
    raster_presenting = probe_enabled;

    // Counter epochs; a value from before an earlier reset may still show
    if (!stale_open || frames_floor_core < stale_floor)
      stale_floor = frames_floor_core;
    if (!stale_open || eof_core_epoch > stale_ceiling)
      stale_ceiling = eof_core_epoch;
    stale_open        = 1;
    eof_core_epoch    = 0;
    frames_floor_core = 0;
    fills_frame_start = fill_requests;

    sequencer_interrupt |= KIND_CORE;
  endfunction

  function automatic void note_core_release();
    core_release_cycle = clk_cycle;
    ready_seen         = 0;
    commit_at_release  = commit_may_be_pending;
    rin_ready_edge     = -1;
    fill_ready_edge    = -1;
  endfunction

  // Asserts rst_n at a random point of a clk cycle, away from the edges
  task automatic assert_core_reset();
    @(posedge clk);
    #(DRIVE_DELAY_NS + 0.05 + random_fraction() * (clk_period_ns - DRIVE_DELAY_NS - 0.2));
    rst_n = 1'b0;
    on_core_reset_asserted();
  endtask

  task automatic release_core_reset();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS / 2.0);
    rst_n = 1'b1;
    note_core_release();
    begin
      ahb_request_t request;
      request      = new_request(0, REG_FRAMES, 32'h0, 3'd2);
      request.poll = 1;
      ahb_queue.push_front(request);
    end
  endtask

  task automatic wait_fabric_reset_done();
    while (fabric_reset_request || !hresetn)
      @(posedge hclk);
  endtask

  // Both resets overlap, in either order, each at its minimum length
  task automatic apply_reset(input bit core, input bit fabric);
    int core_delay;
    int fabric_delay;
    reset_in_progress = 1;
    core_delay   = random_range(0, 5);
    fabric_delay = random_range(0, 5);
    fork
      if (core) begin
        repeat (fabric ? core_delay : 0) @(posedge clk);
        assert_core_reset();
        release_core_reset();
      end
      if (fabric) begin
        repeat (core ? fabric_delay : 0) @(posedge clk);
        fabric_reset_request = 1;
        wait_fabric_reset_done();
      end
    join
    reset_in_progress = 0;
  endtask

  // ===========================================================================
  // Sequencer operations
  // ===========================================================================

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output ahb_result_t result);
    ahb_request_t request;
    request = new_request(write, address, wdata, size);
    ahb_queue.push_back(request);
    while (!ahb_results.exists(request.id))
      @(posedge hclk);
    result = ahb_results[request.id];
    ahb_results.delete(request.id);
  endtask

  // Queues an access whose response and read data the engine checks
  function automatic void check_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                       input logic [2:0] size, input bit error);
    ahb_request_t request;
    request              = new_request(write, address, write ? value : 32'h0, size);
    request.has_expect   = 1;
    request.expect_error = error;
    request.expect_data  = value;
    ahb_queue.push_back(request);
  endfunction

  function automatic void check_read(input logic [11:0] address, input logic [31:0] value);
    check_access(0, address, value, 3'd2, 0);
  endfunction

  function automatic void check_write(input logic [11:0] address, input logic [31:0] value);
    check_access(1, address, value, 3'd2, 0);
  endfunction

  task automatic wait_ahb_idle();
    while (ahb_queue.size() > 0 || address_busy || data_busy)
      @(posedge hclk);
  endtask

  // The interrupted flag of these tasks tells that a reset cut them short
  task automatic wait_status_clear(output bit interrupted);
    ahb_result_t result;
    int          polls;
    interrupted = 0;
    polls       = 0;
    forever begin
      if (sequencer_interrupt != 0) begin
        interrupted = 1;
        return;
      end
      ahb_access(0, REG_STATUS, 32'h0, 3'd2, result);
      if (result.aborted || sequencer_interrupt != 0) begin
        interrupted = 1;
        return;
      end
      if (result.error)
        fail("STATUS read gets ERROR");
      else
        check_status_read(result.rdata);
      if (!result.error && result.rdata[0] == 1'b0) begin
        commit_may_be_pending = 0;
        return;
      end
      polls++;
      if (polls > COMMIT_POLL_LIMIT) begin
        fail("commit never completes (STATUS bit 0 stays 1)");
        commit_may_be_pending = 0;
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic sequencer_write(input logic [11:0] address, input logic [31:0] value, output bit interrupted);
    ahb_result_t result;
    if (commit_may_be_pending) begin
      wait_status_clear(interrupted);
      if (interrupted)
        return;
    end
    ahb_access(1, address, value, 3'd2, result);
    interrupted = result.aborted || sequencer_interrupt != 0;
    if (!result.aborted && result.error)
      fail($sformatf("write of %08h to 0x%03h gets ERROR", value, address));
    if (!result.aborted && address == REG_COMMIT && value[0])
      commit_may_be_pending = 1;
  endtask

  task automatic sequencer_commit(output bit interrupted);
    sequencer_write(REG_COMMIT, 32'h1, interrupted);
    if (interrupted)
      return;
    wait_status_clear(interrupted);
    if (!interrupted)
      working_texture = image_texture();
  endtask

  task automatic wait_drained(output bit interrupted);
    interrupted = 0;
    while (raster_queue.size() > 0 || raster_presenting || in_flight.size() > 0) begin
      if (sequencer_interrupt != 0) begin
        interrupted = 1;
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic push_coordinate(input coordinate_t item, output bit interrupted);
    while (raster_queue.size() >= RASTER_QUEUE_DEPTH && sequencer_interrupt == 0)
      @(posedge clk);
    interrupted = sequencer_interrupt != 0;
    if (!interrupted)
      raster_queue.push_back(item);
  endtask

  task automatic program_image(output bit interrupted);
    interrupted = 0;
    foreach (register_image[address]) begin
      sequencer_write(12'(address), register_image[address], interrupted);
      if (interrupted)
        return;
    end
  endtask

  // ===========================================================================
  // Check segments and checkpoints
  // ===========================================================================

  // The overflow lines are seen with fills answered 96 to 128 cycles after
  // their requests, so that a burst makes all its requests before the
  // first answer. The tag write case answers within 40 cycles, so that its
  // misses leave the in-flight store far from full.
  function automatic void case_fill_delays(input string name);
    fill_delay_low  = run_fill_delay_low;
    fill_delay_high = run_fill_delay_high;
    if (name == "overflow_lines") begin
      fill_delay_low  = 96;
      fill_delay_high = 128;
    end else if (name == "kept_write") begin
      fill_delay_low  = 0;
      fill_delay_high = 40;
    end
  endfunction

  function automatic void open_checks();
    check_segments.delete();
    check_segment_open   = -1;
    checkpoint_fills     = fill_requests;
    checkpoint_overflows = 0;
  endfunction

  function automatic void segment_accept(input int index);
    if (index < 0 || index >= check_segments.size())
      return;
    if (check_segments[index].count == 0)
      check_segments[index].first_accept = clk_cycle;
    check_segments[index].last_accept = clk_cycle;
    check_segments[index].count++;
  endfunction

  // A stream segment is offered one coordinate in every cycle and must be
  // taken in as many cycles. A bounded segment may wait, but in all for no
  // more than twice the longest fill delay, the time in which a line whose
  // users have all left frees its way or its overflow line.
  function automatic void judge_segments();
    foreach (check_segments[i]) begin
      longint cycles;
      int     waited;
      if (check_segments[i].judged || check_segments[i].count == 0)
        continue;
      check_segments[i].judged = 1;
      cycles = check_segments[i].last_accept - check_segments[i].first_accept + 1;
      waited = int'(cycles - check_segments[i].count);
      case (check_segments[i].kind)
        SEGMENT_STREAM: begin
          if (waited != 0)
            fail($sformatf("stream segment at case word %0d: %0d coordinates taken in %0d cycles with one offered in every cycle",
                           check_segments[i].case_pc, check_segments[i].count, cycles));
          else
            stream_segments_passed++;
        end
        SEGMENT_BOUNDED: begin
          if (waited > bounded_wait_max)
            bounded_wait_max = waited;
          if (waited > 2 * fill_delay_high)
            fail($sformatf("bounded segment at case word %0d: %0d coordinates taken in %0d cycles, %0d cycles of waiting against at most %0d",
                           check_segments[i].case_pc, check_segments[i].count, cycles, waited,
                           2 * fill_delay_high));
        end
        default: ;
      endcase
    end
  endfunction

  // Checkpoints stand after a drain, so every request of the pixels before
  // them has been made
  function automatic void check_marker(input logic [31:0] value);
    int  kind;
    int  fills;
    int  overflows;
    kind = int'(value[27:24]);
    case (kind)
      SEGMENT_STREAM, SEGMENT_BOUNDED, SEGMENT_PLAIN: begin
        check_segment_t segment;
        segment            = '{default: 0};
        segment.kind       = kind;
        segment.case_pc    = sequencer_pc;
        check_segments.push_back(segment);
        check_segment_open = check_segments.size() - 1;
      end
      CHECKPOINT_COUNT, CHECKPOINT_RESTART: begin
        check_segment_open = -1;
        judge_segments();
        fills     = int'(fill_requests - checkpoint_fills);
        overflows = int'(checkpoint_overflows);
        if (kind == CHECKPOINT_COUNT) begin
          if (fills != int'(value[11:0]) || overflows != int'(value[23:12]))
            fail($sformatf("checkpoint at case word %0d: %0d fill requests, %0d of them for overflow lines, expected %0d and %0d",
                           sequencer_pc, fills, overflows, value[11:0], value[23:12]));
          else
            checkpoints_passed++;
        end
        checkpoint_fills     = fill_requests;
        checkpoint_overflows = 0;
      end
      default: fail($sformatf("case word %0d: check marker of unknown kind %0d", sequencer_pc, kind));
    endcase
  endfunction

  // Brings the design back after resets: the pixels in flight at a core
  // reset are lost, so the case is rewound to the oldest of them.
  task automatic recover();
    bit interrupted;
    int kinds;
    kinds = 0;
    while (sequencer_interrupt != 0) begin
      while (!rst_n || !hresetn || fabric_reset_request)
        @(posedge clk);
      kinds = kinds | sequencer_interrupt;
      sequencer_interrupt = 0;
      if ((kinds & KIND_CORE) == 0)
        break;

      wait_drained(interrupted);
      if (interrupted)
        continue;
      if (commit_may_be_pending) begin
        wait_status_clear(interrupted);
        if (interrupted)
          continue;
      end
      rebuild_image(sweep_config_final ? case_length : rewind_pc);
      program_image(interrupted);
      if (interrupted)
        continue;
      if (register_image.size() > 0) begin
        sequencer_commit(interrupted);
        if (interrupted)
          continue;
      end
      texture_seed = seed_at(sweep_config_final ? case_length : rewind_pc);
      if (!sweep_config_final)
        sequencer_pc = rewind_pc;
      rewind_pc = -1;
    end
    progress_cycle = clk_cycle;
  endtask

  task automatic run_case_words(input int start_pc, input bit lockout_test);
    bit          interrupted;
    logic [63:0] word;
    int          sequence_number;
    bit          marker_reset_done;
    sequencer_pc      = start_pc;
    sequence_number   = sequence_at(start_pc);
    image_committed   = 0;
    marker_reset_done = 0;
    in_peak_segment   = 0;
    rebuild_image(start_pc);
    forever begin
      if (sequencer_interrupt != 0) begin
        recover();
        sequence_number = sequence_at(sequencer_pc);
        rebuild_image(sequencer_pc);
        continue;
      end
      if (error_count >= ERROR_STOP_COUNT)
        return;
      word = case_words[sequencer_pc];
      case (word[63:56])
        8'h01: begin
          sequencer_write(word[43:32], word[31:0], interrupted);
          if (interrupted)
            continue;
          if (word[43:32] != REG_COMMIT)
            register_image[int'(word[43:32])] = word[31:0];
          image_committed = 0;
        end
        8'h02: begin
          sequencer_commit(interrupted);
          if (interrupted)
            continue;
          image_committed = 1;
        end
        8'h03: begin
          coordinate_t item;
          item          = '{default: '0};
          item.data     = word[31:0];
          item.expected = expected_pixels[sequence_number][39:0];
          item.check    = CHECK_EXACT;
          item.case_pc  = sequencer_pc;
          item.line     = sequence_number + 1;
          item.peak     = in_peak_segment;
          item.texture  = working_texture;
          item.check_segment = check_segment_open + 1;
          if (background_per_line > 0 && image_committed && item.expected !== BACKGROUND &&
              !is_inside(int'(item.data[11:0]), int'(item.data[23:12])))
            fail($sformatf("expected.hex line %0d is not background for x %0d y %0d, outside the sphere by the setup arithmetic",
                           item.line, item.data[11:0], item.data[23:12]));
          if (pending_marker_valid) begin
            item.marker_valid    = 1;
            item.marker          = pending_marker;
            pending_marker_valid = 0;
          end

          // The next frame's shadow writes and its commit go ahead of the
          // end-of-frame coordinate, sent to an empty pipeline, so that the
          // copy waits for that one pixel alone.
          commit_after_push = 0;
          if (early_configuration && item.data[26]) begin
            int next_pc;
            next_pc = sequencer_pc + 1;
            while (next_pc < case_length && case_words[next_pc][63:56] == 8'h01)
              next_pc++;
            if (next_pc > sequencer_pc + 1 && next_pc < case_length && case_words[next_pc][63:56] == 8'h02) begin
              for (int i = sequencer_pc + 1; i < next_pc; i++) begin
                sequencer_write(case_words[i][43:32], case_words[i][31:0], interrupted);
                register_image[int'(case_words[i][43:32])] = case_words[i][31:0];
              end
              image_committed = 0;
              wait_drained(interrupted);
              repeat (random_range(0, 8)) @(posedge clk);
              sequencer_write(REG_COMMIT, 32'h1, interrupted);
              commit_after_push = 1;
              commit_pc         = next_pc;
            end
          end
          push_coordinate(item, interrupted);
          if (interrupted)
            continue;
          sequence_number++;
          if (commit_after_push) begin
            wait_status_clear(interrupted);
            working_texture = image_texture();
            image_committed = 1;
            sequencer_pc    = commit_pc;
            early_commits++;
          end

          // Background coordinates between lines, checked from the setup arithmetic alone
          if (background_per_line > 0 && image_committed && item.data[28] && !item.data[26])
            for (int i = 0; i < background_per_line; i++) begin
              int coordinate;
              coordinate = background_coordinate();
              if (coordinate >= 0) begin
                coordinate_t extra;
                extra          = '{default: '0};
                extra.data     = coordinate;
                extra.check    = CHECK_BACKGROUND;
                extra.case_pc  = -1;
                extra.line     = -1;
                extra.texture  = working_texture;
                push_coordinate(extra, interrupted);
                background_sent++;
              end
            end
          if (lockout_test && !lockout_done && item.data[25] == 1'b0 && item.data[26] == 1'b0 &&
              sequence_number > 16 && sequencer_pc > last_config_pc) begin
            commit_lockout_test();
            lockout_done = 1;
          end
        end
        8'h04: begin
          wait_drained(interrupted);
          if (interrupted)
            continue;
          texture_seed = word[31:0];
        end
        8'h05: begin
          if (word[30]) begin
            check_marker(word[31:0]);
            sequencer_pc++;
            continue;
          end
          pending_marker       = int'(word[31:0]);
          pending_marker_valid = 1;
          in_peak_segment      = word[31];

          // Passes of the latency case start from an empty pipeline
          if (drain_at_markers) begin
            wait_drained(interrupted);
            if (interrupted)
              continue;
          end
          // A case may name a marker as its core reset point
          if (reset_marker >= 0 && word[30:0] == 31'(reset_marker) && !marker_reset_done) begin
            wait_drained(interrupted);
            if (interrupted)
              continue;
            $display("NOTE core reset at marker %0d of case %s", reset_marker, case_name);
            apply_reset(1, 0);
            while (!rst_n)
              @(posedge clk);
            sequencer_interrupt = 0;
            rewind_pc           = -1;
            marker_reset_done   = 1;
          end
        end
        8'h06: begin
          wait_drained(interrupted);
          if (interrupted)
            continue;
        end
        8'hFF: begin
          wait_drained(interrupted);
          if (interrupted)
            continue;
          return;
        end
        default:
          fail($sformatf("case word %0d has unknown type", sequencer_pc));
      endcase
      sequencer_pc++;
      progress_cycle = clk_cycle;
    end
  endtask

  task automatic run_case(input string name);
    bit random_reset_run;
    if (!load_case(name))
      return;
    case_fill_delays(name);
    open_checks();
    case_progress      = 0;
    random_reset_run   = reset_core_enabled || reset_fabric_enabled;
    random_resets_stop = 0;
    if (random_reset_run)
      fork
        random_resets(reset_core_enabled, reset_fabric_enabled, 12);
      join_none

    sequencer_pc = 0;
    do begin
      run_case_words(sequencer_pc, test_name == "ahb");

      // A reset that lands after the last pixel still needs its recovery
      if (random_reset_run) begin
        random_resets_stop = 1;
        repeat (40) @(posedge clk);
        while (reset_in_progress)
          @(posedge clk);
      end
    end while (sequencer_interrupt != 0 && error_count < ERROR_STOP_COUNT);
    end_of_case_checks();
  endtask

  task automatic end_of_case_checks();
    repeat (200) @(posedge clk);
    judge_segments();
    if (in_flight.size() != 0)
      fail($sformatf("%0d pixels missing at the end of the case", in_flight.size()));
    if (fill_pending.size() != 0 || fill_presenting)
      fail($sformatf("%0d fill responses never taken at the end of the case",
                     fill_pending.size() + int'(fill_presenting)));
  endtask

  // ===========================================================================
  // Register map test
  // ===========================================================================

  task automatic register_map_test();
    logic [11:0]  read_write [$];
    logic [11:0]  unmapped [$];
    logic [31:0]  value;
    ahb_request_t request;

    read_write = '{12'h004, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048,
                   12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h070, 12'h074, 12'h078};
    unmapped   = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h064, 12'h06C, 12'h07C, 12'h080, 12'h400, 12'hFFC};

    // Reset values
    check_read(REG_ID,     ID_VALUE);
    check_read(REG_COMMIT, 32'h0);
    check_read(REG_STATUS, 32'h0);
    check_read(REG_FRAMES, 32'h0);
    check_read(REG_FILLS,  32'h0);

    // Read and write registers, unused bits read as 0
    foreach (read_write[i]) begin
      check_write(read_write[i], 32'hFFFF_FFFF);
      check_read(read_write[i], field_mask(read_write[i]));
      value = random_next();
      check_write(read_write[i], value);
      check_read(read_write[i], value & field_mask(read_write[i]));
    end
    foreach (read_write[i])
      check_write(read_write[i], pattern(read_write[i]));
    foreach (read_write[i])
      check_read(read_write[i], pattern(read_write[i]) & field_mask(read_write[i]));

    // Read-only and unmapped addresses
    check_write(REG_ID,     32'h1234_5678);
    check_write(REG_STATUS, 32'hFFFF_FFFF);
    check_write(REG_FRAMES, 32'hFFFF_FFFF);
    check_write(REG_FILLS,  32'hFFFF_FFFF);
    check_write(REG_COMMIT, 32'hFFFF_FFFE);
    check_read(REG_ID,     ID_VALUE);
    check_read(REG_STATUS, 32'h0);
    check_read(REG_FRAMES, 32'h0);
    check_read(REG_FILLS,  32'h0);
    foreach (unmapped[i]) begin
      check_write(unmapped[i], 32'hFFFF_FFFF);
      check_read(unmapped[i], 32'h0);
    end

    // Sizes other than a word get the two-cycle ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      check_access(1, REG_CENTER, ~pattern(REG_CENTER), 3'(size), 1);
      check_access(0, REG_ID, 32'h0, 3'(size), 1);
    end
    check_read(REG_CENTER, pattern(REG_CENTER) & field_mask(REG_CENTER));
    check_access(1, REG_COMMIT, 32'h1, 3'd0, 1);
    check_access(1, REG_COMMIT, 32'h1, 3'd1, 1);
    check_read(REG_STATUS, 32'h0);

    // Back-to-back transfers, read after write in the pipeline
    check_write(12'h040, 32'h0000_1357);
    check_read(12'h040, 32'h0000_1357);
    check_access(1, 12'h044, 32'h0000_2468, 3'd0, 1);
    check_read(12'h044, pattern(12'h044) & 32'hFFFF);

    // Address phases held by another slave's wait states
    request             = new_request(0, 12'h100, 32'h0, 3'd2);
    request.other_slave = 1;
    request.other_waits = 3;
    ahb_queue.push_back(request);
    check_write(12'h04C, 32'h0000_0ACE);
    request.other_waits = 2;
    request.id          = ahb_next_id++;
    ahb_queue.push_back(request);
    check_access(1, 12'h050, 32'h0000_0BAD, 3'd1, 1);
    request.other_waits = 4;
    request.id          = ahb_next_id++;
    ahb_queue.push_back(request);
    check_read(12'h04C, 32'h0000_0ACE);
    check_read(12'h050, pattern(12'h050) & 32'hFFFF);
    wait_ahb_idle();
    progress_cycle = clk_cycle;
  endtask

  function automatic logic [31:0] pattern(input logic [11:0] address);
    return {4'h0, address, 4'hA, address} ^ 32'h5A5A_5A5A;
  endfunction

  // A commit requested in mid-frame stays pending until the frame ends;
  // shadow writes in that time get ERROR and change nothing.
  task automatic commit_lockout_test();
    logic [11:0] shadow [$];
    logic [31:0] value;
    shadow = '{12'h004, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048,
               12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h070, 12'h074, 12'h078};
    check_write(REG_COMMIT, 32'h1);
    check_read(REG_STATUS, 32'h1);
    commit_may_be_pending = 1;
    foreach (shadow[i]) begin
      value = register_image.exists(int'(shadow[i])) ? register_image[int'(shadow[i])] : 32'h0;
      check_access(1, shadow[i], ~value, 3'd2, 1);
      check_read(shadow[i], value & field_mask(shadow[i]));
    end

    // Other writes keep their own responses while the commit is pending
    check_write(REG_ID, 32'h0);
    check_write(12'h018, 32'hFFFF_FFFF);
    check_write(12'h07C, 32'hFFFF_FFFF);
    check_access(1, REG_CENTER, 32'h0, 3'd1, 1);
    check_read(REG_ID, ID_VALUE);
    check_read(REG_STATUS, 32'h1);
    wait_ahb_idle();
    $display("NOTE commit lock-out checked in mid-frame at clk %0d", clk_cycle);
  endtask

  // ===========================================================================
  // Reset runs
  // ===========================================================================

  // Resets at random points of the case, spread by the furthest coordinate
  // taken, since a core reset sends the line of a lost pixel again
  task automatic random_resets(input bit core, input bit fabric, input int count);
    longint target;
    for (int i = 0; i < count; i++) begin
      target = longint'(case_coordinates) * (i + 1) / (count + 1) + random_range(0, 40);
      while (case_progress < target && !random_resets_stop)
        @(posedge clk);
      repeat (random_range(0, 30)) @(posedge clk);
      if (random_resets_stop)
        return;
      apply_reset(core, fabric);
    end
  endtask

  task automatic send_single_frame(input coordinate_t item, output bit interrupted);
    push_coordinate(item, interrupted);
    if (!interrupted)
      wait_drained(interrupted);
  endtask

  // Case coordinates first to last as a frame of their own, sof on the
  // first and, when the frame is closed, eof and eol on the last. Their
  // pixels are those of the case when first opens a line of it.
  task automatic push_line(input int first, input int last, input bit sol, input bit close, input int check,
                           output bit interrupted);
    int          sequence_number;
    coordinate_t item;
    sequence_number = sequence_at(first);
    interrupted     = 0;
    for (int i = first; i <= last && !interrupted; i++) begin
      if (case_words[i][63:56] != 8'h03)
        continue;
      item             = '{default: '0};
      item.data        = case_words[i][31:0];
      item.data[28:25] = {close && i == last, sol && i == first, close && i == last, i == first};
      item.check       = check;
      item.expected    = expected_pixels[sequence_number][39:0];
      item.case_pc     = -1;
      item.line        = sequence_number + 1;
      item.texture     = working_texture;
      sequence_number++;
      push_coordinate(item, interrupted);
    end
  endtask

  // The case's coordinates from the start of the frame of pc up to pc, so
  // that each reads at the level of its case
  task automatic push_probe_line(input int pc, input int check, output bit interrupted);
    push_line(frame_start(pc), pc, 1, 1, check, interrupted);
  endtask

  task automatic send_probe_line(input int pc, input int check, output bit interrupted);
    push_probe_line(pc, check, interrupted);
    if (!interrupted)
      wait_drained(interrupted);
  endtask

  // A sphere pixel after the last configuration, near the start of its line
  function automatic int sweep_probe_pc();
    int chosen;
    chosen = -1;
    for (int i = last_config_pc + 1; i < case_length; i++)
      if (case_words[i][63:56] == 8'h03) begin
        if (chosen < 0)
          chosen = i;
        if (expected_pixels[sequence_at(i)][39:0] !== BACKGROUND) begin
          chosen = i;
          if (random_chance(20))
            break;
        end
      end
    return chosen;
  endfunction

  // Resets in each cycle of a commit handshake (steps 0 to 31) and of the
  // status transfer after a frame end (steps 33 to 64). Step 32 finds when
  // a frame end reaches FRAMES; each step starts with a checked pixel.
  task automatic handshake_sweep(input bit core, input bit fabric);
    bit          interrupted;
    ahb_result_t result;
    longint      frame_seen;
    longint      accepted;
    int          offset_low;

    sweep_config_final = 1;
    final_probe_pc     = sweep_probe_pc();
    if (final_probe_pc < 0) begin
      fail("case has no coordinate after its last configuration word for the reset sweep");
      return;
    end

    offset_low = 0;
    for (int step = 0; step <= 65 && error_count < ERROR_STOP_COUNT; step++) begin
      if (sequencer_interrupt != 0)
        recover();
      if (commit_may_be_pending)
        wait_status_clear(interrupted);
      send_probe_line(final_probe_pc, CHECK_EXACT, interrupted);
      if (step == 65 || interrupted)
        continue;

      // Commit handshake: the reset follows the COMMIT write
      if (step < 32) begin
        ahb_access(1, REG_COMMIT, 32'h1, 3'd2, result);
        commit_may_be_pending = 1;
        if (result.error || result.aborted)
          fail("COMMIT write for the reset sweep gets ERROR");
        if (core)
          repeat (step) @(posedge clk);
        else
          repeat (step / 2) @(posedge hclk);
        apply_reset(core, fabric);
        continue;
      end

      // Status transfer: the reset follows the acceptance of a frame end
      push_probe_line(final_probe_pc, CHECK_EXACT, interrupted);
      while (raster_presenting || raster_queue.size() > 0)
        @(posedge clk);
      accepted = clk_cycle;
      if (step == 32) begin
        frame_seen = -1;
        while (frame_seen < 0 && clk_cycle - accepted < 2000) begin
          ahb_access(0, REG_FRAMES, 32'h0, 3'd2, result);
          if (!result.error && !result.aborted &&
              (longint'(result.rdata[15:0]) == eof_core_epoch || longint'(result.rdata[15:0]) == eof_fabric_epoch))
            frame_seen = clk_cycle;
        end
        if (frame_seen < 0) begin
          fail("FRAMES does not show a completed frame within 2000 cycles of its end-of-frame coordinate");
          frame_seen = accepted;
        end
        offset_low = int'(frame_seen - accepted) - 24;
        $display("NOTE FRAMES shows a frame end %0d cycles after its end-of-frame coordinate", frame_seen - accepted);
        continue;
      end
      repeat ((offset_low + step - 33 > 0) ? offset_low + step - 33 : 0) @(posedge clk);
      apply_reset(core, fabric);
    end
    sweep_config_final = 0;
  endtask

  // Moves the hclk edges to the middle of the clk cycle, with hclk at twice
  // the clk period, so that every later hclk edge keeps that phase.
  task automatic lock_fabric_clock();
    real offset;
    hclk_period_ns = 2.0 * clk_period_ns;
    repeat (2) @(posedge hclk);
    offset = hclk_rise_ns - clk_rise_ns;
    hclk_stretch_ns = clk_period_ns / 2.0 - offset;
    if (hclk_stretch_ns < 0.0)
      hclk_stretch_ns += clk_period_ns;
    repeat (3) @(posedge hclk);
    offset = hclk_rise_ns - clk_rise_ns;
    if (offset < clk_period_ns / 2.0 - 0.01 || offset > clk_period_ns / 2.0 + 0.01)
      fail($sformatf("hclk edge %.3f ns after the clk edge, not locked at half a clk period", offset));
  endtask

  // Core resets across the commit acknowledge. rst_n clears the acknowledge
  // at once and the fabric samples it only at hclk edges, so the working
  // configuration after the reset (the commit taken again, or the zero
  // configuration of a commit that the fabric saw complete) can change only
  // where the assertion passes an hclk edge, and only once. An acknowledge
  // that outlives the assertion until the next clk edge is seen at an hclk
  // edge inside that cycle, so the outcome changes between two hclk edges.
  task automatic commit_acknowledge_sweep();
    bit          interrupted;
    bit          kept [$];
    longint      interval [$];
    real         offset [$];
    int          probe_pc;
    int          trials;
    int          first_lost;
    logic [39:0] expected;
    ahb_result_t result;

    probe_enabled = 0;
    wait_status_clear(interrupted);
    rebuild_image(case_length);
    program_image(interrupted);
    sequencer_commit(interrupted);
    texture_seed = seed_at(case_length);

    probe_pc = -1;
    for (int i = last_config_pc + 1; i < case_length && probe_pc < 0; i++)
      if (case_words[i][63:56] == 8'h03 && expected_pixels[sequence_at(i)][39:0] !== BACKGROUND)
        probe_pc = i;
    if (probe_pc < 0 || !register_image.exists(int'(REG_CTRL)) || !register_image[int'(REG_CTRL)][0]) begin
      fail("commit acknowledge sweep: the case ends with no enabled configuration and no sphere pixel");
      return;
    end
    expected = expected_pixels[sequence_at(probe_pc)][39:0];

    lock_fabric_clock();
    trials = int'((ACK_SWEEP_LAST_NS - ACK_SWEEP_FIRST_NS) / ACK_SWEEP_STEP_NS) + 1;
    for (int trial = 0; trial < trials && error_count < ERROR_STOP_COUNT; trial++) begin
      real delay;
      repeat (ACK_SWEEP_IDLE) @(posedge clk);

      ahb_access(1, REG_COMMIT, 32'h1, 3'd2, result);
      commit_may_be_pending = 1;
      if (result.error || result.aborted)
        fail("COMMIT write for the acknowledge sweep gets ERROR");
      offset.push_back(ACK_SWEEP_FIRST_NS + ACK_SWEEP_STEP_NS * trial);
      delay = commit_write_ns + offset[trial] - $realtime;
      if (delay < 0.0)
        fail("commit acknowledge sweep: reset point already passed");
      else
        #(delay);
      rst_n = 1'b0;
      interval.push_back(hclk_rises - commit_write_edge);
      on_core_reset_asserted();
      release_core_reset();
      sequencer_interrupt = 0;
      rewind_pc           = -1;

      wait_status_clear(interrupted);
      send_probe_line(probe_pc, CHECK_EITHER, interrupted);
      kept.push_back(last_pixel_data === expected);
    end

    first_lost = -1;
    foreach (kept[i]) begin
      if (!kept[i] && first_lost < 0)
        first_lost = i;
      if (i > 0 && kept[i] && !kept[i - 1])
        fail($sformatf("commit acknowledge sweep: configuration lost by the reset at %.2f ns, kept by the later one at %.2f ns",
                       offset[i - 1], offset[i]));
      if (i > 0 && kept[i] != kept[i - 1] && interval[i] == interval[i - 1])
        fail($sformatf("commit acknowledge sweep: resets at %.2f and %.2f ns after the COMMIT edge, with no hclk edge between them, leave different configurations",
                       offset[i - 1], offset[i]));
    end
    if (kept.size() == 0 || !kept[0] || first_lost < 0)
      fail("commit acknowledge sweep: the resets do not span the commit acknowledge");
    else
      $display("NOTE commit acknowledge sweep: %0d resets, the configuration is kept up to %.2f ns and lost from %.2f ns after the COMMIT edge (hclk edge %0d)",
               kept.size(), offset[first_lost - 1], offset[first_lost], interval[first_lost]);
    probe_enabled = 1;
  endtask

  // ===========================================================================
  // Level reset
  // ===========================================================================

  // Last coordinate of the line that opens at first
  function automatic int line_end(input int first, output int count);
    int last;
    last  = first;
    count = 0;
    for (int i = first; i < case_length; i++)
      if (case_words[i][63:56] == 8'h03) begin
        if (count > 0 && case_words[i][27])
          break;
        last = i;
        count++;
        if (case_words[i][28])
          break;
      end
    return last;
  endfunction

  // Commits the configuration and selects the seed in force at a case position
  task automatic configure_at(input int pc, output bit interrupted);
    wait_drained(interrupted);
    rebuild_image(pc);
    program_image(interrupted);
    sequencer_commit(interrupted);
    texture_seed = seed_at(pc);
  endtask

  // A core reset cuts the first line of the levels case where it reads above
  // level 0. The line that follows is sent without sol, so the reset alone
  // must return the level to 0 and restart the count: the first line again,
  // then a line whose coordinate 6 lies on the sphere, which shows a span
  // step still armed from before the reset.
  task automatic level_reset_test();
    bit interrupted;
    int cut_first;
    int cut_last;
    int cut_count;
    int cut_pc;
    int peak [2];
    int next_first [2];
    int next_last;
    int count;

    if (case_name != LEVEL_RESET_CASE) begin
      fail({"level reset test: case ", case_name, " loaded, not ", LEVEL_RESET_CASE});
      return;
    end
    cut_first = -1;
    for (int i = 0; i < case_length && cut_first < 0; i++)
      if (case_words[i][63:56] == 8'h03 && case_words[i][27])
        cut_first = i;
    cut_last = cut_first < 0 ? -1 : line_end(cut_first, cut_count);
    if (cut_first < 0 || cut_count < 4 * LEVEL_ZERO_SPAN) begin
      fail("level reset test: the case opens with no line of 64 coordinates or more");
      return;
    end

    // The cut is no multiple of a span, so a count that runs on misplaces
    // every later span
    cut_pc = cut_first;
    count  = 0;
    for (int i = cut_first; count < 8 * (cut_count / 16) + 3; i++)
      if (case_words[i][63:56] == 8'h03) begin
        cut_pc = i;
        count++;
      end

    next_first[0] = cut_first;
    next_first[1] = -1;
    for (int i = last_config_pc + 1; i < case_length && next_first[1] < 0; i++)
      if (case_words[i][63:56] == 8'h03 && case_words[i][27]) begin
        next_last = line_end(i, count);
        if (count > 8 && expected_pixels[sequence_at(i) + STEP_SAMPLE][39:0] !== BACKGROUND)
          next_first[1] = i;
      end
    if (next_first[1] < 0) begin
      fail("level reset test: no line after the last configuration has coordinate 6 on the sphere");
      return;
    end

    probe_enabled = 0;
    for (int round = 0; round < 2; round++) begin
      configure_at(cut_first, interrupted);
      level_reset_peak = 0;
      push_line(cut_first, cut_pc, 1, 0, CHECK_EXACT, interrupted);
      wait_drained(interrupted);
      peak[round] = level_reset_peak;

      apply_reset(1, 0);
      while (!rst_n)
        @(posedge clk);
      sequencer_interrupt = 0;
      rewind_pc           = -1;
      configure_at(next_first[round], interrupted);
      next_last = line_end(next_first[round], count);
      push_line(next_first[round], next_last, 0, 1, CHECK_EXACT, interrupted);
      wait_drained(interrupted);
    end
    if (peak[0] == 0 || peak[1] == 0)
      fail("level reset test: no fill request above level 0 before a reset");
    else
      $display("NOTE level reset test: resets after %0d of %0d coordinates at fills up to level %0d and %0d, then lines of %0d and %0d coordinates without sol",
               8 * (cut_count / 16) + 3, cut_count, peak[0], peak[1], cut_count, count);
    probe_enabled = 1;
  endtask

  // ===========================================================================
  // Directed tests
  // ===========================================================================

  function automatic int marker_pc(input int number);
    for (int i = 0; i < case_length; i++)
      if (case_words[i][63:56] == 8'h05 && case_words[i][31:0] == 32'(number))
        return i;
    fail($sformatf("case %s has no marker %0d", case_name, number));
    return case_length;
  endfunction

  // Case coordinates from first to last, with the flags of the case
  task automatic push_case_range(input int first, input int last, input bit stream, output bit interrupted);
    int          sequence_number;
    coordinate_t item;
    sequence_number = sequence_at(first);
    interrupted     = 0;
    for (int i = first; i <= last && !interrupted; i++) begin
      if (case_words[i][63:56] != 8'h03)
        continue;
      item          = '{default: '0};
      item.data     = case_words[i][31:0];
      item.expected = expected_pixels[sequence_number][39:0];
      item.check    = CHECK_EXACT;
      item.case_pc  = i;
      item.line     = sequence_number + 1;
      item.stream   = stream;
      item.texture  = working_texture;
      sequence_number++;
      push_coordinate(item, interrupted);
    end
  endtask

  task automatic wait_accepted();
    while (raster_presenting || raster_queue.size() > 0)
      @(posedge clk);
  endtask

  function automatic void directed_ports(input int delay_high);
    pix_ready_percent  = 100;
    raster_gap_percent = 0;
    fill_ready_percent = 100;
    burst_stalls       = 0;
    pix_stall_left     = 0;
    request_stall_left = 0;
    fill_delay_low     = 0;
    fill_delay_high    = delay_high;
  endfunction

  // Back-to-back frames: two frames of four coordinates, then five frames
  // of one, each group offered at consecutive edges after both resets.
  // Every frame must be counted, and FILLS must hold the fill requests
  // between the eof pixels of the last two frames.
  task automatic back_to_back_test();
    bit          interrupted;
    int          first [2];
    int          last [2];
    int          frames [2];
    logic [31:0] frames_read;
    logic [31:0] fills_read;
    ahb_result_t result;

    probe_enabled = 0;
    apply_reset(1, 1);
    while (!rst_n || !hresetn || fabric_reset_request)
      @(posedge clk);
    sequencer_interrupt = 0;
    rewind_pc           = -1;
    if (!load_case(BACK_TO_BACK_CASE))
      return;
    directed_ports(20);
    configure_at(marker_pc(0), interrupted);

    first[0]  = marker_pc(0) + 1;
    first[1]  = marker_pc(1) + 1;
    last[0]   = first[1] - 2;
    last[1]   = case_length - 1;
    frames[0] = 2;
    frames[1] = 7;
    for (int group = 0; group < 2; group++) begin
      push_case_range(first[group], last[group], 0, interrupted);
      wait_drained(interrupted);
      repeat (FRAME_SETTLE_CYCLES) @(posedge clk);
      if (fills_last_frame == 0)
        fail("back-to-back frames: the last frame made no fill request after the sweep of the one before");
      ahb_access(0, REG_FRAMES, 32'h0, 3'd2, result);
      frames_read = result.rdata;
      if (result.error || result.aborted || frames_read !== 32'(frames[group]))
        fail($sformatf("back-to-back frames: FRAMES reads %0d after %0d frames, expected %0d",
                       frames_read, frames[group], frames[group]));
      ahb_access(0, REG_FILLS, 32'h0, 3'd2, result);
      fills_read = result.rdata;
      if (result.error || result.aborted || fills_read !== 32'(fills_last_frame))
        fail($sformatf("back-to-back frames: FILLS reads %0d, the last frame made %0d fill requests",
                       fills_read, fills_last_frame));
      $display("NOTE back-to-back frames: FRAMES reads %0d after %0d frames, FILLS %0d for %0d fill requests in the last",
               frames_read, frames[group], fills_read, fills_last_frame);
    end
    probe_enabled = 1;
  endtask

  // Frames of one coordinate, each sent to an empty pipeline after the
  // end-of-frame sweep of the one before, with a FRAMES read in every hclk
  // cycle. The delay runs from the clk edge that transfers the eof pixel to
  // the hclk edge that completes the first read of the new count. hrdata
  // loads FRAMES at the end of the address phase, so that edge comes two
  // hclk periods (4 clk cycles) after the one at which FRAMES changes.
  // Each frame moves the hclk edges by an eighth of the hclk period.
  task automatic frame_delay_test();
    bit           interrupted;
    int           first;
    int           count;
    int           pc;
    longint       base;
    longint       start;
    real          pixel_ns;
    real          shown_ns;
    real          delay;
    real          delay_min;
    real          delay_max;
    int           ids [$];
    ahb_request_t request;
    ahb_result_t  result;

    first     = marker_pc(1) + 1;
    count     = case_length - first;
    delay_min = 1.0e9;
    delay_max = -1.0e9;
    for (int phase = 0; phase < FRAME_DELAY_PHASES && error_count < ERROR_STOP_COUNT; phase++) begin
      wait_drained(interrupted);
      repeat (FRAME_SETTLE_CYCLES) @(posedge clk);
      hclk_stretch_ns = hclk_period_ns / FRAME_DELAY_PHASES;
      repeat (2) @(posedge hclk);
      ahb_access(0, REG_FRAMES, 32'h0, 3'd2, result);
      base = longint'(result.rdata[15:0]);

      pc       = first + phase % count;
      pixel_ns = -1.0;
      shown_ns = -1.0;
      start    = clk_cycle;
      fork
        begin
          push_case_range(pc, pc, 0, interrupted);
          while (raster_presenting || raster_queue.size() > 0 || in_flight.size() > 0)
            @(posedge clk);
          pixel_ns = $realtime;
        end
        begin
          while (shown_ns < 0.0 && clk_cycle - start < FRAME_DELAY_TIMEOUT) begin
            if (ahb_queue.size() == 0) begin
              request = new_request(0, REG_FRAMES, 32'h0, 3'd2);
              ids.push_back(request.id);
              ahb_queue.push_back(request);
            end
            @(posedge hclk);
            while (ids.size() > 0 && ahb_results.exists(ids[0])) begin
              result = ahb_results[ids[0]];
              ahb_results.delete(ids.pop_front());
              if (!result.error && !result.aborted && longint'(result.rdata[15:0]) == ((base + 1) & 16'hFFFF) &&
                  shown_ns < 0.0)
                shown_ns = $realtime;
            end
          end
        end
      join
      wait_ahb_idle();
      foreach (ids[i])
        ahb_results.delete(ids[i]);
      ids.delete();

      if (shown_ns < 0.0 || pixel_ns < 0.0) begin
        fail($sformatf("FRAMES does not read %0d within %0d clk cycles of a frame of one coordinate",
                       base + 1, FRAME_DELAY_TIMEOUT));
        continue;
      end
      delay = (shown_ns - pixel_ns) / clk_period_ns;
      if (delay < delay_min)
        delay_min = delay;
      if (delay > delay_max)
        delay_max = delay;
      if (delay > FRAME_DELAY_LIMIT)
        fail($sformatf("FRAMES shows a frame %.2f clk cycles after its eof pixel at pix, beyond %.0f (hclk phase %0d of %0d)",
                       delay, FRAME_DELAY_LIMIT, phase, FRAME_DELAY_PHASES));
    end
    if (delay_max >= 0.0)
      $display("NOTE FRAMES shows a frame %.2f to %.2f clk cycles after its eof pixel at pix over %0d hclk phases, the read's 4 included (limit %.0f)",
               delay_min, delay_max, FRAME_DELAY_PHASES, FRAME_DELAY_LIMIT);
  endtask

  // One all-hit stream: a coordinate offered in every cycle from an empty
  // pipeline. Coordinates and pixels must pass one per clock, each pixel at
  // the latency of isolated hits, with no fill request.
  task automatic run_stream(input string name, input int first, input int last, input int reference);
    bit     interrupted;
    longint requests;
    longint count;
    longint accept_cycles;
    longint pixel_cycles;
    stream_coordinates = 0;
    stream_pixels      = 0;
    stream_latency_min = 1 << 30;
    stream_latency_max = 0;
    requests           = fill_requests;
    push_case_range(first, last, 1, interrupted);
    wait_drained(interrupted);

    count         = longint'(sequence_at(last + 1) - sequence_at(first));
    accept_cycles = stream_last_accept - stream_first_accept + 1;
    pixel_cycles  = stream_last_pixel - stream_first_pixel + 1;
    $display("NOTE %s hit stream: %0d coordinates taken in %0d cycles, %0d pixels in %0d cycles, latency %0d to %0d cycles, %0d fill requests",
             name, stream_coordinates, accept_cycles, stream_pixels, pixel_cycles, stream_latency_min,
             stream_latency_max, fill_requests - requests);
    if (fill_requests != requests)
      fail($sformatf("%s hit stream: %0d fill requests for lines filled before it", name, fill_requests - requests));
    if (stream_coordinates != count || accept_cycles != count)
      fail($sformatf("%s hit stream: %0d coordinates taken in %0d cycles with rin_valid high in every one",
                     name, stream_coordinates, accept_cycles));
    if (pixel_cycles != count)
      fail($sformatf("%s hit stream: %0d pixels leave in %0d cycles, %0d of them without a pixel", name,
                     stream_pixels, pixel_cycles, pixel_cycles - stream_pixels));
    if (stream_latency_min != stream_latency_max || (reference >= 0 && stream_latency_max != reference))
      fail($sformatf("%s hit stream: all-hit pixels take %0d to %0d cycles, isolated hits %0d", name,
                     stream_latency_min, stream_latency_max, reference));
  endtask

  // Hit streams after the hit_latency case, with fills answered within 40
  // cycles: a frame opens with two coordinates, and after 200 idle cycles
  // 480 coordinates alternate between them. The next frame fills 90 quads
  // and then revisits them in 32 passes of random order.
  task automatic hit_stream_test();
    bit interrupted;
    int reference;
    int marks [5];

    reference = hit_latency_samples > 0 ? hit_latency_max : -1;
    if (!load_case(HIT_STREAM_CASE))
      return;
    directed_ports(40);
    foreach (marks[i])
      marks[i] = marker_pc(i);
    configure_at(marks[0], interrupted);

    push_case_range(marks[0] + 1, marks[1] - 1, 0, interrupted);
    wait_accepted();
    repeat (STREAM_IDLE_CYCLES) @(posedge clk);
    wait_drained(interrupted);
    run_stream("alternating", marks[1] + 1, marks[2] - 1, reference);

    push_case_range(marks[2] + 1, marks[4] - 1, 0, interrupted);
    wait_accepted();
    repeat (STREAM_IDLE_CYCLES) @(posedge clk);
    wait_drained(interrupted);
    run_stream("revisiting", marks[4] + 1, case_length - 1, reference);
  endtask

  // Lines of 40 coordinates on 30 rows are read once to fill their blocks,
  // and after 200 idle cycles again as one stream of 1200 pixels, which
  // passes the sequence number's wrap twice.
  task automatic hit_lines_test();
    bit interrupted;
    int reference;
    int marks [2];

    reference = hit_latency_samples > 0 ? hit_latency_max : -1;
    if (!load_case(HIT_LINES_CASE))
      return;
    directed_ports(40);
    foreach (marks[i])
      marks[i] = marker_pc(i);
    configure_at(marks[0], interrupted);

    push_case_range(marks[0] + 1, marks[1] - 1, 0, interrupted);
    wait_accepted();
    repeat (STREAM_IDLE_CYCLES) @(posedge clk);
    wait_drained(interrupted);
    run_stream("line", marks[1] + 1, case_length - 1, reference);
  endtask

  // Transfers met by a fabric reset. The reset falls just after the edge
  // that completes a read of ID, while the master drives a read of
  // KEY_GAIN for two cycles, and in a second reset writes of M00 to M02.
  // None may be accepted.
  task automatic fabric_reset_transfer_test();
    logic [11:0]  address [3];
    logic [31:0]  value [3];
    ahb_request_t request;
    ahb_result_t  result;

    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        check_write(REG_KEY_GAIN, 32'h0000_1234);
        request = new_request(0, REG_KEY_GAIN, 32'h0, 3'd2);
        reset_phases.push_back(request);
        reset_phases.push_back(request);
      end else begin
        address = '{12'h040, 12'h044, 12'h048};
        reset_phases.delete();
        foreach (address[i]) begin
          ahb_access(0, address[i], 32'h0, 3'd2, result);
          value[i] = result.rdata;
          reset_phases.push_back(new_request(1, address[i], ~result.rdata, 3'd2));
        end
      end
      request             = new_request(0, REG_ID, 32'h0, 3'd2);
      request.has_expect  = 1;
      request.expect_data = ID_VALUE;
      request.reset_after = 1;
      ahb_queue.push_back(request);
      while (hresetn)
        @(posedge hclk);
      while (!hresetn)
        @(posedge hclk);
      sequencer_interrupt = 0;
      if (round == 1)
        foreach (address[i])
          check_read(address[i], value[i]);
      wait_ahb_idle();
    end
    $display("NOTE fabric reset: a read of KEY_GAIN and writes of M00 to M02 driven during hresetn, none taken");
  endtask

  // ===========================================================================
  // Run settings and watchdog
  // ===========================================================================

  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ {24'd0, text[i]}) * 32'h0100_0193;
    return hash;
  endfunction

  // Review cases are named by +cases=NAME,NAME@MARKER, where a marker after
  // @ is the case's core reset point
  function automatic void parse_case_list(input string list);
    string name;
    int    start;
    int    at;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          name = list.substr(start, i - 1);
          at   = -1;
          for (int j = 0; j < name.len(); j++)
            if (name[j] == "@")
              at = j;
          if (at > 0) begin
            case_list.push_back(name.substr(0, at - 1));
            case_reset_marker.push_back(name.substr(at + 1, name.len() - 1).atoi());
          end else begin
            case_list.push_back(name);
            case_reset_marker.push_back(-1);
          end
        end
        start = i + 1;
      end
  endfunction

  function automatic void configure_run();
    int unsigned seed;
    string       list;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.042;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    random_state = seed | 1;

    pix_ready_percent         = 100;
    raster_gap_percent        = 0;
    fill_ready_percent        = 100;
    fill_delay_low            = FILL_DELAY_LOW;
    fill_delay_high           = FILL_DELAY_HIGH;
    oldest_first              = 0;
    run_limit_cycles          = RUN_LIMIT_CYCLES;
    hclk_drift                = 0.0;
    initial_reset_clk_cycles  = 16;
    initial_reset_hclk_cycles = 16;
    poll_enabled              = 0;
    drain_at_markers          = test_name == "hit_latency";
    background_per_line       = 0;
    burst_stalls              = 0;
    early_configuration       = 0;
    reset_core_enabled        = 0;
    reset_fabric_enabled      = 0;
    probe_enabled             = 1;
    fabric_first_access       = FIRST_ACCESS_SHADOW;
    list                      = test_name;

    case (test_name)
      "smoke": begin
        if (!$value$plusargs("cases=%s", list))
          list = SMOKE_CASES;
      end
      "hit_latency", "workload": ;
      "line_rate": begin
        list = "";
        configure_line_rate();
      end
      "random_config": begin
        background_per_line = 3;
        fill_ready_percent  = 75;
        hclk_drift         = 0.006;
      end
      "backpressure": begin
        list                = "random_config";
        background_per_line = 2;
        burst_stalls        = 1;
        early_configuration = 1;
        pix_ready_percent   = 60;
        raster_gap_percent = 25;
        fill_ready_percent = 75;
        hclk_drift         = -0.007;
      end
      "review": begin
        if (!$value$plusargs("cases=%s", list))
          list = REVIEW_CASES;
        probe_enabled      = 0;
        pix_ready_percent  = 85;
        raster_gap_percent = 10;
        fill_ready_percent = 85;
        hclk_drift         = 0.003;
      end
      "reset_core", "reset_fabric", "reset_both": begin
        list                      = "smoke";
        reset_core_enabled        = test_name != "reset_fabric";
        reset_fabric_enabled      = test_name != "reset_core";
        pix_ready_percent         = 90;
        fill_ready_percent        = 85;
        initial_reset_clk_cycles  = RESET_CLK_CYCLES;
        initial_reset_hclk_cycles = RESET_HCLK_CYCLES;
        poll_enabled              = 1;
        if (test_name == "reset_core")
          hclk_drift = 0.008;
        else if (test_name == "reset_fabric")
          hclk_drift = -0.005;
        else
          hclk_drift = 0.004;
      end
      "fields": begin
        burst_stalls       = 1;
        pix_ready_percent  = 90;
        raster_gap_percent = 5;
        fill_ready_percent = 90;
      end
      "ahb": begin
        list               = "smoke";
        fill_ready_percent = 70;
        hclk_drift         = -0.009;
      end
      "small_sphere": begin
        list               = SPHERE_CASES;
        burst_stalls       = 1;
        fill_ready_percent = 90;
      end
      default: begin
        fail({"unknown test ", test_name});
        list = "";
      end
    endcase
    parse_case_list(list);
    run_fill_delay_low  = fill_delay_low;
    run_fill_delay_high = fill_delay_high;

    hclk_period_ns = 2.0 * clk_period_ns * (1.0 + hclk_drift);
    hclk_phase_ns  = random_fraction() * hclk_period_ns;
    $display("NOTE test %s seed %0d clk %.3f ns hclk %.3f ns phase %.3f ns", test_name, seed, clk_period_ns,
             hclk_period_ns, hclk_phase_ns);
  endfunction

  task automatic watchdog();
    forever begin
      repeat (10000) @(posedge clk);
      if (clk_cycle - progress_cycle > STALL_LIMIT_CYCLES) begin
        fail($sformatf("watchdog: no coordinate, pixel or case step for %0d cycles (in flight %0d, queued %0d, fills %0d)",
                       clk_cycle - progress_cycle, in_flight.size(), raster_queue.size(), fill_pending.size()));
        finish_run();
      end
      if (clk_cycle > run_limit_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", run_limit_cycles));
        finish_run();
      end
    end
  endtask

  // ===========================================================================
  // Figures and verdict
  // ===========================================================================

  // The latency and throughput limits are judged on the recorded figures,
  // which a failing run would not record, so a miss is noted here only.

  // The case marks the peak-power line by bit 31 of its marker; without
  // such a mark the segment with the most fills per ns is taken.
  function automatic void print_power_window();
    int     best;
    real    best_rate;
    real    start_ns;
    real    end_ns;
    real    rate;
    longint fills;
    if (peak_start_ns >= 0.0 && peak_end_ns > peak_start_ns) begin
      $display("FIGURE power_from_ns %0d", longint'(peak_start_ns));
      $display("FIGURE power_to_ns %0d", longint'(peak_end_ns));
      return;
    end
    best      = -1;
    best_rate = -1.0;
    for (int i = 0; i < segment_start_ns.size(); i++) begin
      start_ns = segment_start_ns[i];
      end_ns   = i + 1 < segment_start_ns.size() ? segment_start_ns[i + 1] : last_pixel_ns;
      fills    = (i + 1 < segment_start_fills.size() ? segment_start_fills[i + 1] : fill_responses)
                 - segment_start_fills[i];
      if (end_ns - start_ns < 1000.0)
        continue;
      rate = real'(fills) / (end_ns - start_ns);
      if (rate > best_rate) begin
        best_rate = rate;
        best      = i;
      end
    end
    if (best < 0) begin
      fail("no marked segment for the power window");
      return;
    end
    start_ns = segment_start_ns[best];
    end_ns   = best + 1 < segment_start_ns.size() ? segment_start_ns[best + 1] : last_pixel_ns;
    $display("NOTE no peak-power marker; segment after marker %0d has the most fills (%.4f per ns)",
             segment_marker[best], best_rate);
    $display("FIGURE power_from_ns %0d", longint'(start_ns));
    $display("FIGURE power_to_ns %0d", longint'(end_ns));
  endfunction

  // Each marked segment's window runs from its first coordinate accepted to
  // its last pixel out, as the peak window does. A fill writes its texels
  // into all four banks of its way, so a window with fills of both ways
  // fills every data macro.
  function automatic void print_segment_windows();
    int     number;
    real    start_ns;
    real    end_ns;
    longint fills [2];
    for (int i = 0; i < segment_start_ns.size(); i++) begin
      number = segment_marker[i] & 32'h7FFF_FFFF;
      if (i >= segment_end_ns.size() || segment_end_ns[i] < segment_start_ns[i]) begin
        fail($sformatf("segment after marker %0d has no pixel out", number));
        continue;
      end
      start_ns = segment_start_ns[i];
      end_ns   = segment_end_ns[i];
      fills    = '{0, 0};
      for (int k = 0; k < fill_response_ns.size(); k++)
        if (fill_response_ns[k] >= start_ns && fill_response_ns[k] <= end_ns)
          fills[fill_response_way[k]]++;
      $display("FIGURE window_%0d_from_ns %0d", number, longint'(start_ns));
      $display("FIGURE window_%0d_to_ns %0d", number, longint'(end_ns));
      $display("NOTE window %0d: %0d to %0d ns, fill responses %0d to way 0 and %0d to way 1, %0s", number,
               longint'(start_ns), longint'(end_ns), fills[0], fills[1],
               fills[0] > 0 && fills[1] > 0 ? "every data macro filled" : "not every data macro filled");
    end
  endfunction

  task automatic finish_run();
    $display("NOTE coordinates %0d, pixels checked %0d, not compared %0d, fill requests %0d, responses %0d, at most %0d outstanding",
             coordinates_accepted, pixels_checked, pixels_unchecked, fill_requests, fill_responses,
             fills_outstanding_max);
    $display("NOTE fill requests at levels 0 to 3: %0d %0d %0d %0d, at the last block column or row of their level %0d, beside an outstanding one for the same block at another level %0d",
             level_requests[0], level_requests[1], level_requests[2], level_requests[3], edge_requests,
             alias_requests);
    $display("NOTE fill requests for overflow lines %0d, at most %0d requests of one set outstanding, %0d with a set other than their block's",
             overflow_requests, overflow_set_max, set_mismatches);
    if (checkpoints_passed > 0 || stream_segments_passed > 0) begin
      $display("NOTE check segments: %0d streams at one coordinate per clock, %0d fill checkpoints exact, bounded segments waited at most %0d cycles",
               stream_segments_passed, checkpoints_passed, bounded_wait_max);
      $display("FIGURE overflow_requests %0d", overflow_requests);
      $display("FIGURE overflow_wait_cycles %0d", bounded_wait_max);
    end
    if (background_per_line > 0)
      $display("NOTE %0d background coordinates added between lines", background_sent);
    if (early_configuration)
      $display("NOTE %0d commits pending before their end-of-frame coordinate", early_commits);
    $display("NOTE resets core %0d fabric %0d, AHB transfers %0d (ERROR %0d), polls FRAMES %0d FILLS %0d STATUS %0d",
             core_resets, fabric_resets, ahb_transfers, ahb_errors_seen, frames_reads, fills_reads, status_reads);
    if (poll_enabled)
      $display("NOTE FRAMES readings consistent with: core reset %0d, fabric reset %0d",
               frames_core_reading_ok, frames_fabric_reading_ok);

    if (test_name == "hit_latency") begin
      if (hit_latency_samples == 0) begin
        fail("no pixel was an all-hit pixel");
      end else begin
        $display("NOTE all-hit latency %0d to %0d cycles over %0d pixels", hit_latency_min, hit_latency_max,
                 hit_latency_samples);
        $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
        if (hit_latency_min != hit_latency_max)
          fail($sformatf("all-hit pixels take %0d to %0d cycles, where every one takes the same", hit_latency_min,
                         hit_latency_max));
        if (hit_latency_max > HIT_LATENCY_LIMIT)
          $display("NOTE all-hit latency %0d cycles exceeds the specification's %0d", hit_latency_max,
                   HIT_LATENCY_LIMIT);
      end
    end

    if (test_name == "workload") begin
      if (line_gap_cycles != 0)
        fail($sformatf("rin_valid was low in %0d cycles of measured lines", line_gap_cycles));
      if (lines_measured == 0) begin
        fail("no complete line was measured");
      end else begin
        $display("NOTE %0d lines measured, worst is line %0d", lines_measured, worst_line_number);
        $display("FIGURE line_throughput %.4f", worst_line_throughput);
        if (worst_line_throughput < THROUGHPUT_LIMIT)
          $display("NOTE line throughput %.4f is below the specification's %.2f", worst_line_throughput,
                   THROUGHPUT_LIMIT);
      end
      print_power_window();
      print_segment_windows();
    end

    if (test_name == "line_rate")
      line_rate_report();

    if (coordinates_accepted == 0)
      fail("no coordinate was sent");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    clk                   = 1'b0;
    hclk                  = 1'b0;
    rst_n                 = 1'b1;
    hresetn               = 1'b1;
    rin_valid             = 1'b0;
    rin_data              = '0;
    fill_req_ready        = 1'b0;
    fill_rsp_valid        = 1'b0;
    fill_rsp_data         = '0;
    fill_rsp_tag          = '0;
    pix_ready             = 1'b0;
    hsel                  = 1'b0;
    haddr                 = '0;
    htrans                = 2'b00;
    hwrite                = 1'b0;
    hsize                 = 3'd2;
    hburst                = 3'd0;
    hprot                 = 4'b0011;
    hmastlock             = 1'b0;
    hwdata                = '0;
    other_active          = 1'b0;
    other_ready           = 1'b1;
    test_mode             = 1'b0;
    scan_en               = 1'b0;
    scan_in               = '0;

    error_count           = 0;
    clk_cycle             = 0;
    hclk_cycle            = 0;
    hclk_rises            = 0;
    clk_rise_ns           = 0.0;
    hclk_rise_ns          = 0.0;
    hclk_stretch_ns       = 0.0;
    commit_write_ns       = 0.0;
    commit_write_edge     = 0;
    last_pixel_data       = '0;
    case_name             = "-";
    raster_presenting     = 0;
    raster_gap_left       = 0;
    pix_stall_left        = 0;
    request_stall_left    = 0;
    fill_presenting       = 0;
    texture_seed          = 0;
    pix_waiting           = 0;
    request_waiting       = 0;
    released_once         = 0;
    coordinates_accepted  = 0;
    case_coordinates_accepted = 0;
    case_progress         = 0;
    pixels_checked        = 0;
    pixels_unchecked      = 0;
    fill_requests         = 0;
    fill_responses        = 0;
    level_requests        = '{default: 0};
    edge_requests         = 0;
    alias_requests        = 0;
    line_position         = 0;
    carried_zero          = 1;
    line_level_zero       = 1;
    overflow_requests     = 0;
    set_mismatches        = 0;
    overflow_set_max      = 0;
    check_segment_open    = -1;
    checkpoint_fills      = 0;
    checkpoint_overflows  = 0;
    checkpoints_passed    = 0;
    stream_segments_passed = 0;
    bounded_wait_max      = 0;
    level_reset_peak      = 0;
    commit_at_release     = 0;
    working_texture       = '0;
    fills_outstanding_max = 0;
    progress_cycle        = 0;
    core_resets           = 0;
    fabric_resets         = 0;
    core_release_cycle    = 0;
    ready_seen            = 1;
    rin_ready_edge        = -1;
    fill_ready_edge       = -1;
    frame_open            = 0;
    commit_in_frame       = 0;
    commit_eof_cycle      = -1;
    eofs_accepted         = 0;
    hit_latency_max       = 0;
    hit_latency_min       = 1 << 30;
    hit_latency_samples   = 0;
    stream_coordinates    = 0;
    stream_pixels         = 0;
    stream_first_accept   = 0;
    stream_last_accept    = 0;
    stream_first_pixel    = 0;
    stream_last_pixel     = 0;
    stream_latency_min    = 1 << 30;
    stream_latency_max    = 0;
    reset_phase_write     = 0;
    reset_phase_wdata     = '0;
    hrdata_held           = '0;
    line_active           = 0;
    line_number           = -1;
    line_gap_cycles       = 0;
    clean_stream          = 0;
    worst_line_throughput = 2.0;
    worst_line_number     = -1;
    lines_measured        = 0;
    last_pixel_ns         = 0.0;
    eof_core_epoch        = 0;
    eof_fabric_epoch      = 0;
    frames_floor_core     = 0;
    frames_floor_fabric   = 0;
    frames_core_reading_ok   = 1;
    frames_fabric_reading_ok = 1;
    stale_floor           = 0;
    stale_ceiling         = 0;
    stale_open            = 0;
    fills_frame_start     = 0;
    fills_last_frame  = 0;
    frames_reads          = 0;
    fills_reads           = 0;
    status_reads          = 0;
    address_busy          = 0;
    data_busy             = 0;
    other_wait_left       = 0;
    error_first_cycle     = 0;
    ahb_next_id           = 1;
    poll_rotation         = 0;
    ahb_transfers         = 0;
    ahb_errors_seen       = 0;
    fabric_reset_request  = 0;
    fabric_reset_edges    = 0;
    sequencer_interrupt   = 0;
    sequencer_pc          = 0;
    rewind_pc             = -1;
    commit_may_be_pending = 0;
    sweep_config_final    = 0;
    final_probe_pc        = -1;
    pending_marker        = 0;
    pending_marker_valid  = 0;
    probe_enabled         = 1;
    image_committed       = 0;
    commit_after_push     = 0;
    commit_pc             = 0;
    early_commits         = 0;
    background_sent       = 0;
    reset_in_progress     = 0;
    random_resets_stop    = 0;
    lockout_done          = 0;
    reset_marker          = -1;
    peak_start_ns         = -1.0;
    peak_end_ns           = -1.0;
    in_peak_segment       = 0;
    case_length           = 0;
    case_coordinates      = 0;
    last_config_pc        = -1;

    configure_run();
    fabric_reset_left = initial_reset_hclk_cycles;

    // Power-up reset of both domains, asserted with an edge before any clock
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    fork
      run_core_clock();
      run_fabric_clock();
      watchdog();
    join_none

    repeat (initial_reset_clk_cycles) @(posedge clk);
    #(DRIVE_DELAY_NS / 2.0);
    rst_n = 1'b1;
    note_core_release();
    released_once = 1;
    wait_fabric_reset_done();
    sequencer_interrupt = 0;
    if (test_name == "reset_fabric")
      fabric_first_access = FIRST_ACCESS_COMMIT;

    if (test_name == "ahb") begin
      register_map_test();
      fabric_reset_transfer_test();
    end

    // Cases, each later one after both resets
    foreach (case_list[i]) begin
      if (error_count >= ERROR_STOP_COUNT)
        break;
      if (i > 0) begin
        apply_reset(1, 1);
        while (!rst_n || !hresetn || fabric_reset_request)
          @(posedge clk);
        sequencer_interrupt = 0;
        rewind_pc           = -1;
      end
      reset_marker = case_reset_marker[i];
      run_case(case_list[i]);
    end
    if (test_name == "line_rate")
      line_rate_test();

    if (reset_core_enabled || reset_fabric_enabled) begin
      handshake_sweep(reset_core_enabled, reset_fabric_enabled);
      end_of_case_checks();
    end
    if (test_name == "reset_core") begin
      commit_acknowledge_sweep();
      end_of_case_checks();
    end
    if (test_name == "small_sphere" && error_count < ERROR_STOP_COUNT) begin
      level_reset_test();
      end_of_case_checks();
    end
    if (test_name == "fields" && error_count < ERROR_STOP_COUNT) begin
      back_to_back_test();
      frame_delay_test();
      end_of_case_checks();
    end
    if (test_name == "hit_latency" && error_count < ERROR_STOP_COUNT) begin
      hit_stream_test();
      end_of_case_checks();
      hit_lines_test();
      end_of_case_checks();
    end

    // Lock-out result and counters after the case
    if (test_name == "ahb") begin
      bit interrupted;
      if (!lockout_done)
        fail("the commit lock-out test found no mid-frame point in the case");
      wait_status_clear(interrupted);

      // Every frame has ended, so both counters are exact
      check_read(REG_FRAMES, 32'(eof_core_epoch));
      check_read(REG_FILLS, 32'(fills_last_frame));
      wait_ahb_idle();
      poll_enabled = 1;
      repeat (40) @(posedge hclk);
    end
    finish_run();
  end

endmodule
