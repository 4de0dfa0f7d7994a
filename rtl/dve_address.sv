// =============================================================================
// dve_address.sv            texel quad origin, fractions and level
// =============================================================================

module dve_address (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [15:0]      in_lon,
  input  logic [15:0]      in_lat,
  input  logic [15:0]      u_scale,
  input  logic [15:0]      u_offset,
  input  logic [15:0]      v_scale,
  input  logic [15:0]      v_offset,
  input  logic [16:0]      u_span,
  input  logic [3:0][14:0] v_limit,
  input  logic [3:0][14:0] v_bound,
  input  logic             source_valid,
  input  logic             source_inside,
  input  logic             source_sol,
  input  logic             source_sof,
  output logic [10:0]      out_u0,
  output logic [10:0]      out_v0,
  output logic [3:0]       out_fu,
  output logic [3:0]       out_fv,
  output logic [1:0]       out_level
);

  import dve_pkg::*;

  // Longitude arrives CORDIC_LATENCY cycles ahead of latitude, so the u
  // column spends that time in four stages of its own and a delay line
  // before the shared output register.
  localparam int U_STAGES = 4;
  localparam int U_DELAY  = CORDIC_LATENCY + ADDRESS_LATENCY - U_STAGES - 1;

  // ---------------------------------------------------------------------------
  // u stages 1 and 2: scale
  // ---------------------------------------------------------------------------

  logic [31:0] product_u;

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product_u (
    .clk             (clk),
    .a               (in_lon),
    .b               (u_scale),
    .addend          ('0),
    .product         (product_u),
    .redundant_sum   (),
    .redundant_carry ()
  );

  // ---------------------------------------------------------------------------
  // u stages 3 and 4: offset and wrap
  // ---------------------------------------------------------------------------

  logic [16:0] u_sum;
  logic [17:0] u_wrapped;
  logic [16:0] u_final;

  always_ff @(posedge clk) begin
    u_sum <= {1'b0, product_u[31:16]} + {1'b0, u_offset};
  end

  assign u_wrapped = {1'b0, u_sum} - {1'b0, u_span};

  always_ff @(posedge clk) begin
    u_final <= u_wrapped[17] ? u_sum : u_wrapped[16:0];
  end

  logic [16:0] u_aligned;

  dve_delay #(.WIDTH(17), .DEPTH(U_DELAY)) u_column_delay (
    .clk      (clk),
    .in_data  (u_final),
    .out_data (u_aligned)
  );

  // ---------------------------------------------------------------------------
  // v stage 1: scale
  // ---------------------------------------------------------------------------

  logic        below_pole;
  logic        above_pole;
  logic [15:0] latitude_up;
  logic [32:0] product_v;
  logic [32:0] redundant_sum_v;
  logic [32:0] redundant_carry_v;

  // Adding 0x4000 moves the south pole to zero. The CORDIC can end a few LSBs
  // beyond either pole, and the clamp keeps such a pixel at its own pole.
  assign below_pole = in_lat[15] && !in_lat[14];
  assign above_pole = !in_lat[15] && in_lat[14] && (in_lat[13:0] != 14'd0);

  always_comb begin
    if (below_pole) begin
      latitude_up = 16'h0000;
    end else if (above_pole) begin
      latitude_up = 16'h8000;
    end else begin
      latitude_up = {in_lat[15] ^ in_lat[14], ~in_lat[14], in_lat[13:0]};
    end
  end

  // (la * v_scale + v_offset * 2^15) >> 15 equals va + v_offset, because the
  // offset term has no bits below bit 15, so the offset joins the
  // carry-save tree.
  dve_multiplier #(
    .A_WIDTH         (17),
    .B_WIDTH         (16),
    .A_SIGNED        (1'b0),
    .B_SIGNED        (1'b0),
    .REGISTER_OUTPUT (1'b0)
  ) u_product_v (
    .clk             (clk),
    .a               ({1'b0, latitude_up}),
    .b               (v_scale),
    .addend          ({2'b00, v_offset, 15'd0}),
    .product         (product_v),
    .redundant_sum   (redundant_sum_v),
    .redundant_carry (redundant_carry_v)
  );

  // ---------------------------------------------------------------------------
  // v stage 2: clamp
  // ---------------------------------------------------------------------------

  logic [17:0] v_sum;
  logic [17:0] v_high_sum;
  logic [17:0] v_high_carry;
  logic        v_low_carry;
  logic        v_over;
  logic [16:0] source_u;
  logic [14:0] source_v;

  assign v_sum    = product_v[32:15];
  assign source_u = u_aligned;
  assign source_v = v_over ? v_limit[0] : v_sum[14:0];

  // Every sum and compare on v_sum is formed from the product's carry-save
  // form beside the final adder, not after it. v_sum is below 2^17, so bit
  // 17 of an 18-bit difference with a 15-bit value is its sign.
  assign v_high_sum   = redundant_sum_v[32:15];
  assign v_high_carry = redundant_carry_v[32:15];

  // Carry out of the low 15 bits
  dve_add3 #(.WIDTH(16), .SIGN_ONLY(1'b1)) u_v_low (
    .a         ({1'b0, redundant_sum_v[14:0]}),
    .b         ({1'b0, redundant_carry_v[14:0]}),
    .c         ('0),
    .carry_low (1'b0),
    .carry_in  (1'b0),
    .sum       (),
    .negative  (v_low_carry)
  );

  // v_sum > v_limit[0]
  logic v_within;

  dve_add3 #(.WIDTH(18), .SIGN_ONLY(1'b1)) u_v_over (
    .a         (v_high_sum),
    .b         (v_high_carry),
    .c         (~{3'b000, v_limit[0]}),
    .carry_low (1'b0),
    .carry_in  (v_low_carry),
    .sum       (),
    .negative  (v_within)
  );

  assign v_over = !v_within;

  // ---------------------------------------------------------------------------
  // Level of the span
  // ---------------------------------------------------------------------------

  // source_u and source_v hold coordinate n of its line as it enters the
  // output register. The step of span k is measured between the
  // coordinates at position 6 of spans k - 1 and k - 2, n = 8k - 2 and
  // n = 8k - 10, and their difference is registered as the first of them
  // enters. The coordinate at n = 8k - 1 enters at least one edge later,
  // applies the wrap and the thresholds of its own span to the level, and
  // registers the level that the first coordinate of span k reads.
  //
  // A line starts at the level that the first decision of the line before
  // left, and a frame's first line at level 0. A line with no decision
  // passes the carried level on unchanged.
  logic [2:0]  count;
  logic [1:0]  level;
  logic [1:0]  carried_level;
  logic        line_decided;
  logic [1:0]  start_level;
  logic [2:0]  position;
  logic [1:0]  level_here;
  logic [1:0]  level_next;
  logic        sample_point;
  logic        span_end;
  logic        sample_valid;
  logic        known;
  logic [16:0] sample_u;
  logic [14:0] sample_v;

  assign position     = source_sol ? 3'd0 : count;
  assign start_level  = source_sof ? 2'd0 : carried_level;
  assign level_here   = source_sol ? start_level : level;
  assign sample_point = position == 3'd6;
  assign span_end     = position == 3'd7;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count         <= '0;
      level         <= '0;
      carried_level <= '0;
      line_decided  <= 1'b0;
      sample_valid  <= 1'b0;
    end else if (source_valid) begin
      count <= position + 3'd1;
      level <= level_next;
      if (sample_point) begin
        sample_valid <= source_inside;
      end else if (source_sol) begin
        sample_valid <= 1'b0;
      end
      if (source_sol) begin
        line_decided <= 1'b0;
        if (source_sof) begin
          carried_level <= 2'd0;
        end
      end else if (span_end && known && !line_decided) begin
        line_decided  <= 1'b1;
        carried_level <= level_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid && sample_point) begin
      sample_u <= source_u;
      sample_v <= source_v;
    end
  end

  // Difference of the two samples, with the wrap correction of du applied
  // as it is registered. The differences, the corrections and the wrap
  // compares are each formed from the samples and the coordinate at once,
  // so that no compare follows an add in the same cycle. dv is registered
  // as both of its values, before and after the clamp of the source row,
  // and the clamp compare selects between them at the decision. The
  // difference before the clamp is taken on all of v_sum, and differs from
  // the row difference only when the clamped one is selected.
  logic signed [18:0] du;
  logic signed [15:0] dv;
  logic signed [15:0] dv_source;
  logic signed [15:0] dv_clamped;
  logic               dv_over;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      known <= 1'b0;
    end else if (source_valid && sample_point) begin
      known <= sample_valid && source_inside;
    end
  end

  logic [18:0] column_now;
  logic [18:0] column_then;
  logic [18:0] span;
  logic [18:0] half_span;
  logic [18:0] du_direct;
  logic [18:0] du_down;
  logic [18:0] du_up;
  logic        below_half;
  logic        below_minus_half;
  logic [15:0] dv_next;

  assign column_now  = {2'b00, source_u};
  assign column_then = ~{2'b00, sample_u};
  assign span        = {2'b00, u_span};
  assign half_span   = {3'b000, u_span[16:1]};

  // du, du - 16W and du + 16W
  dve_add3 #(.WIDTH(19)) u_du_direct (
    .a         (column_now),
    .b         (column_then),
    .c         ('0),
    .carry_low (1'b0),
    .carry_in  (1'b1),
    .sum       (du_direct),
    .negative  ()
  );

  dve_add3 #(.WIDTH(19)) u_du_down (
    .a         (column_now),
    .b         (column_then),
    .c         (~span),
    .carry_low (1'b1),
    .carry_in  (1'b1),
    .sum       (du_down),
    .negative  ()
  );

  dve_add3 #(.WIDTH(19)) u_du_up (
    .a         (column_now),
    .b         (column_then),
    .c         (span),
    .carry_low (1'b0),
    .carry_in  (1'b1),
    .sum       (du_up),
    .negative  ()
  );

  // du < 8W and du < -8W
  dve_add3 #(.WIDTH(19), .SIGN_ONLY(1'b1)) u_wrap_down (
    .a         (column_now),
    .b         (column_then),
    .c         (~half_span),
    .carry_low (1'b1),
    .carry_in  (1'b1),
    .sum       (),
    .negative  (below_half)
  );

  dve_add3 #(.WIDTH(19), .SIGN_ONLY(1'b1)) u_wrap_up (
    .a         (column_now),
    .b         (column_then),
    .c         (half_span),
    .carry_low (1'b0),
    .carry_in  (1'b1),
    .sum       (),
    .negative  (below_minus_half)
  );

  // v_sum - sample_v
  dve_add3 #(.WIDTH(16)) u_dv (
    .a         (v_high_sum[15:0]),
    .b         (v_high_carry[15:0]),
    .c         (~{1'b0, sample_v}),
    .carry_low (1'b1),
    .carry_in  (v_low_carry),
    .sum       (dv_next),
    .negative  ()
  );

  always_ff @(posedge clk) begin
    if (source_valid && sample_point) begin
      if (!below_half) begin
        du <= du_down;
      end else if (below_minus_half) begin
        du <= du_up;
      end else begin
        du <= du_direct;
      end
      dv_source  <= dv_next;
      dv_clamped <= $signed({1'b0, v_limit[0]}) - $signed({1'b0, sample_v});
      dv_over    <= v_over;
    end
  end

  assign dv = dv_over ? dv_clamped : dv_source;

  // max(|du|, |dv|) against each threshold, in sixteenths of a texel over
  // eight pixels. A level rises above 0.5 texel per pixel of its own (64,
  // 128, 256) and is kept while 5 step >= 2^(7 + level), which is a step
  // above 51, 102 or 204.
  localparam int THRESHOLDS = 6;
  localparam logic [THRESHOLDS-1:0][9:0] THRESHOLD = '{10'd256, 10'd204, 10'd128, 10'd102, 10'd64, 10'd51};

  logic [THRESHOLDS-1:0] over;

  always_comb begin
    for (int t = 0; t < THRESHOLDS; t++) begin
      over[t] = du > $signed({9'd0, THRESHOLD[t]}) || du < -$signed({9'd0, THRESHOLD[t]})
             || dv > $signed({6'd0, THRESHOLD[t]}) || dv < -$signed({6'd0, THRESHOLD[t]});
    end
  end

  // Level decision at the span's last coordinate
  always_comb begin
    logic [2:0] above;
    logic [3:1] keep;
    logic [1:0] raised;
    logic [1:0] kept;

    above  = {over[5], over[3], over[1]};
    keep   = {over[4], over[2], over[0]};
    raised = above[2] ? 2'd3 : above[1] ? 2'd2 : 2'd1;
    kept   = keep[3] ? 2'd3 : keep[2] ? 2'd2 : keep[1] ? 2'd1 : 2'd0;

    level_next = level_here;
    if (span_end && known) begin
      if (level_here != 2'd3 && above[level_here]) begin
        level_next = raised;
      end else if (kept < level_here) begin
        level_next = kept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Level coordinates and the output register
  // ---------------------------------------------------------------------------

  // The bias of 8 (2^L - 1) sixteenths puts a level's texel at the centre of
  // the source texels it stands for. Every level is formed at once from
  // source_u and v_sum, and level_here only selects, so that the level adds
  // no stage. v_limit[L] already holds the source row clamp, biased and
  // shifted, so each row is clamped once, and the clamp compares v_sum
  // with v_bound[L] beside the bias subtraction rather than after it. The
  // column keeps bits 14:0 of the biased source column, so that a level-L
  // block column stays below 2^(10 - L) under any longitude mapping.
  logic [3:0]       below_bound;
  logic [3:0]       below_bias;
  logic [3:0][17:0] biased_v;

  for (genvar l = 0; l < 4; l++) begin : g_level_row
    dve_add3 #(.WIDTH(18), .SIGN_ONLY(1'b1)) u_bound (
      .a         (v_high_sum),
      .b         (v_high_carry),
      .c         (~{3'b000, v_bound[l]}),
      .carry_low (1'b1),
      .carry_in  (v_low_carry),
      .sum       (),
      .negative  (below_bound[l])
    );

    if (l == 0) begin : g_source
      assign biased_v[l]   = v_sum;
      assign below_bias[l] = 1'b0;
    end else begin : g_biased
      dve_add3 #(.WIDTH(18)) u_bias (
        .a         (v_high_sum),
        .b         (v_high_carry),
        .c         (-18'(8 * ((1 << l) - 1))),
        .carry_low (1'b0),
        .carry_in  (v_low_carry),
        .sum       (biased_v[l]),
        .negative  (below_bias[l])
      );
    end
  end

  logic [3:0][16:0] level_u;
  logic [3:0][14:0] level_v;

  always_comb begin
    logic [17:0] biased_u;
    logic [16:0] wrapped_u;

    for (int l = 0; l < 4; l++) begin
      biased_u   = {1'b0, source_u} - 18'(8 * ((1 << l) - 1));
      wrapped_u  = biased_u[17] ? 17'(biased_u + {1'b0, u_span}) : biased_u[16:0];
      level_u[l] = {2'b00, wrapped_u[14:0]} >> l;
      if (!below_bound[l]) begin
        level_v[l] = v_limit[l];
      end else if (below_bias[l]) begin
        level_v[l] = 15'd0;
      end else begin
        level_v[l] = 15'(biased_v[l] >> l);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_u0    <= level_u[level_here][14:4];
    out_fu    <= level_u[level_here][3:0];
    out_v0    <= level_v[level_here][14:4];
    out_fv    <= level_v[level_here][3:0];
    out_level <= level_here;
  end

endmodule
