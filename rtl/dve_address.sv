// =============================================================================
// dve_address.sv            texel quad origin and fractions
// =============================================================================

module dve_address (
  input  logic        clk,
  input  logic [15:0] in_lon,
  input  logic [15:0] in_lat,
  input  logic [15:0] u_scale,
  input  logic [15:0] u_offset,
  input  logic [15:0] v_scale,
  input  logic [15:0] v_offset,
  input  logic [16:0] u_span,
  input  logic [14:0] v_limit,
  output logic [10:0] out_u0,
  output logic [10:0] out_v0,
  output logic [3:0]  out_fu,
  output logic [3:0]  out_fv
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
    .clk     (clk),
    .a       (in_lon),
    .b       (u_scale),
    .addend  ('0),
    .product (product_u)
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
    .clk     (clk),
    .a       ({1'b0, latitude_up}),
    .b       (v_scale),
    .addend  ({2'b00, v_offset, 15'd0}),
    .product (product_v)
  );

  // ---------------------------------------------------------------------------
  // v stage 2: clamp, and the output register
  // ---------------------------------------------------------------------------

  logic [17:0] v_sum;
  logic [17:0] v_final;

  assign v_sum = product_v[32:15];
  assign v_final = v_sum > {3'b000, v_limit} ? {3'b000, v_limit} : v_sum;

  always_ff @(posedge clk) begin
    out_u0 <= u_aligned[14:4];
    out_fu <= u_aligned[3:0];
    out_v0 <= v_final[14:4];
    out_fv <= v_final[3:0];
  end

endmodule
