// =============================================================================
// dve_cache_pkg.sv          texel cache types and set function
// =============================================================================

package dve_cache_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TAG_QUEUE_DEPTH  = 8;
  localparam int FILL_QUEUE_DEPTH = 8;
  localparam int BUFFER_DEPTH     = 3;
  localparam int SKID_DEPTH       = 2;

  // Records held in the store when a pixel may still pass the compare. The
  // record buffer and the decision stage hold four more, so the window never
  // exceeds the 256 pixels that the recently-used vectors cover.
  localparam int STORE_ADMIT      = 253;

  localparam int FLAG_EOF = 1;

  // ---------------------------------------------------------------------------
  // Tag word, way 0 in bits 12:0 and way 1 in bits 28:16
  // ---------------------------------------------------------------------------

  // Bits 15:13 and 31:29 of the macro word are written 0 and never read
  typedef struct packed {
    logic        stamp;
    logic [11:0] tag;
  } tag_half_t;

  // The tag of a level-L line is a code. Every level above 0 takes the codes
  // that the level below it leaves free, those with tag[11:10], tag[9:8] or
  // tag[7:6] equal to 3. A level-L block has bu below 2^(10 - L) and bv
  // below 3 * 2^(8 - L), so no code of level 3 has tag[5:4] = 3, and 0xFFF
  // is free for the invalid tag.
  localparam logic [11:0] INVALID_TAG  = 12'hFFF;
  localparam tag_half_t   INVALID_HALF = '{stamp: 1'b0, tag: INVALID_TAG};

  // ---------------------------------------------------------------------------
  // Set function and tag codes
  // ---------------------------------------------------------------------------

  // The set hashes h = (bu[6:1] + 27 bv[9:1]) mod 64 and leaves bu[0] and
  // bv[0] unhashed in bits 0 and 5, so that the lines of one quad always
  // fall in different sets. 27 is odd, so any 128 consecutive blocks along
  // u or along v land in distinct sets.
  localparam logic [5:0] SET_MULTIPLIER = 6'd27;

  function automatic logic [7:0] set_of(input logic [9:0] bu, input logic [9:0] bv);
    logic [5:0] hashed;

    hashed = bu[6:1] + SET_MULTIPLIER * bv[6:1];
    return {hashed[5:4], bv[0], hashed[3:0], bu[0]};
  endfunction

  function automatic logic [11:0] tag_of(input logic [9:0] bu, input logic [9:0] bv, input logic [1:0] level);
    case (level)
      2'd0:    return {bv[9:1], bu[9:7]};
      2'd1:    return {2'b11, bv[8:1], bu[8:7]};
      2'd2:    return {4'b1111, bv[7:1], bu[7]};
      default: return {6'b111111, bv[6:1]};
    endcase
  endfunction

  function automatic logic [1:0] level_of(input logic [11:0] tag);
    if (tag[11:10] != 2'b11) begin
      return 2'd0;
    end else if (tag[9:8] != 2'b11) begin
      return 2'd1;
    end else if (tag[7:6] != 2'b11) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // {bv, bu} at the level of the tag
  function automatic logic [19:0] block_of(input logic [7:0] set, input logic [11:0] tag);
    logic [9:0] bu;
    logic [9:0] bv;
    logic [5:0] hashed;

    bu = '0;
    bv = '0;
    case (level_of(tag))
      2'd0: begin
        bv[9:1] = tag[11:3];
        bu[9:7] = tag[2:0];
      end
      2'd1: begin
        bv[8:1] = tag[9:2];
        bu[8:7] = tag[1:0];
      end
      2'd2: begin
        bv[7:1] = tag[7:1];
        bu[7]   = tag[0];
      end
      default: begin
        bv[6:1] = tag[5:0];
      end
    endcase
    hashed  = {set[7:6], set[4:1]};
    bv[0]   = set[5];
    bu[6:1] = hashed - SET_MULTIPLIER * bv[6:1];
    bu[0]   = set[0];
    return {bv, bu};
  endfunction

  function automatic logic tag_valid(input logic [11:0] tag);
    return tag[11:4] != 8'hFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Quad geometry, bank = {v[0], u[0]}
  // ---------------------------------------------------------------------------

  // Block {bv, bu} of the texel that each bank holds for the quad at (u0, v0).
  // The last column and row (width - 1, height - 1) come from registers, so
  // the wrap test is an equality on u0 and v0 alone.
  function automatic logic [3:0][19:0] quad_blocks(
    input logic [10:0] u0,
    input logic [10:0] v0,
    input logic [11:0] last_column,
    input logic [11:0] last_row
  );
    logic [10:0] u1;
    logic [10:0] v1;
    logic [10:0] u;
    logic [10:0] v;
    logic [1:0]  bank;

    u1 = ({1'b0, u0} == last_column) ? 11'd0 : u0 + 11'd1;
    v1 = ({1'b0, v0} == last_row)    ? 11'd0 : v0 + 11'd1;

    for (int b = 0; b < 4; b++) begin
      bank           = 2'(b);
      u              = (bank[0] == u0[0]) ? u0 : u1;
      v              = (bank[1] == v0[0]) ? v0 : v1;
      quad_blocks[b] = {v[10:1], u[10:1]};
    end
  endfunction

  // Banks that own the line of their texel. With an even u0 the two columns
  // share one line, and the bank of column u0 owns it; likewise for rows.
  function automatic logic [3:0] primary_banks(input logic u0_odd, input logic v0_odd);
    logic [1:0] bank;

    for (int b = 0; b < 4; b++) begin
      bank             = 2'(b);
      primary_banks[b] = (u0_odd | ~bank[0]) & (v0_odd | ~bank[1]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Victim protection
  // ---------------------------------------------------------------------------

  // Epochs held by pixels past the compare and not yet past the hit decision.
  // The sequence numbers count pixels at those two points, and an epoch is
  // bits 8:5 of one. The window of at most 256 pixels never spans more than
  // nine of the sixteen epoch values.
  function automatic logic [15:0] epoch_window(input logic [8:0] compare_seq, input logic [8:0] retire_seq);
    logic [8:0] newest;
    logic [3:0] oldest;
    logic [3:0] span;
    logic [3:0] offset;

    newest = compare_seq - 9'd1;
    oldest = retire_seq[8:5];
    span   = newest[8:5] - oldest;

    for (int e = 0; e < 16; e++) begin
      offset          = 4'(e) - oldest;
      epoch_window[e] = (compare_seq != retire_seq) && (offset <= span);
    end
  endfunction

  // One way of a set as the compare sees it. recent is its bit in either
  // recently-used vector.
  typedef struct packed {
    logic       valid;
    logic       hit;
    logic       recent;
    logic [3:0] epoch;
    logic       stamp;
  } way_view_t;

  // A valid way is protected while it was used in the last two vector
  // periods and its epoch lies in the window. An empty window has no epochs.
  function automatic logic way_free(input way_view_t way, input logic [15:0] window);
    return !way.valid || !way.recent || !window[way.epoch];
  endfunction

  // Prefer an invalid way, then the way touched longest ago. A recent way
  // was last used under 512 pixels ago, at most 15 epochs, so its age is
  // exact mod 16. A way with no recent bit counts as older than any epoch.
  function automatic logic choose_victim(
    input way_view_t   way0,
    input way_view_t   way1,
    input logic [15:0] window,
    input logic [3:0]  epoch_now
  );
    logic       free0;
    logic       free1;
    logic [4:0] age0;
    logic [4:0] age1;
    logic       victim;

    free0 = way_free(way0, window);
    free1 = way_free(way1, window);
    age0  = way0.recent ? {1'b0, epoch_now - way0.epoch} : 5'd16;
    age1  = way1.recent ? {1'b0, epoch_now - way1.epoch} : 5'd16;

    if (!way0.valid) begin
      victim = 1'b0;
    end else if (!way1.valid) begin
      victim = 1'b1;
    end else if (free0 && free1) begin
      victim = age1 > age0;
    end else begin
      victim = free1;
    end

    return victim;
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel, probe and queue entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [10:0] u0;
    logic [10:0] v0;
    logic [3:0]  fu;
    logic [3:0]  fv;
    logic        inside_sphere;
    logic [7:0]  intensity;
    logic [9:0]  key;
    logic [4:0]  flags;
    logic [1:0]  level;
  } pixel_t;

  typedef struct packed {
    pixel_t           pixel;
    logic [3:0][7:0]  set;
    logic [3:0][11:0] tag;
    logic [3:0]       primary;
  } probe_entry_t;

  typedef tag_half_t [1:0] tag_word_t;

  typedef struct packed {
    logic [7:0] set;
    logic       way;
    tag_half_t  half;
  } tag_write_t;

  typedef struct packed {
    logic [7:0]  set;
    logic [11:0] tag;
    logic        way;
    logic        stamp;
  } fill_request_t;

  // match is the registered compare of the write's set with the word's set
  function automatic tag_word_t apply_write(
    input tag_word_t   word,
    input logic        match,
    input tag_write_t  write
  );
    tag_word_t result;

    result = word;
    if (match) begin
      result[write.way] = write.half;
    end

    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // In-flight store record, low word in u_store_lo and high word in u_store_hi
  // ---------------------------------------------------------------------------

  // way and stamp are indexed by bank
  typedef struct packed {
    logic        level_high;
    logic [4:0]  flags;
    logic [9:0]  key;
    logic [7:0]  intensity;
    logic [3:0]  stamp;
    logic [3:0]  way;
    logic        level_low;
    logic        inside_sphere;
    logic [3:0]  fv;
    logic [3:0]  fu;
    logic [10:0] v0;
    logic [10:0] u0;
  } record_t;

  // Record buffer entry with the sets recomputed from the quad origin
  typedef struct packed {
    logic [3:0][7:0] set;
    logic [3:0]      way;
    logic [3:0]      stamp;
    logic            inside_sphere;
    logic            u0_odd;
    logic            v0_odd;
    logic [3:0]      fu;
    logic [3:0]      fv;
    logic [7:0]      intensity;
    logic [9:0]      key;
    logic [4:0]      flags;
  } read_entry_t;

endpackage
