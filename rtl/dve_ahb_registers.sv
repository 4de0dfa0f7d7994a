// =============================================================================
// dve_ahb_registers.sv      AHB-Lite slave and shadow registers on hclk
// =============================================================================

module dve_ahb_registers (
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  output dve_pkg::dve_config_t shadow,
  output logic                 commit_request,
  input  logic                 commit_acknowledge,
  input  logic                 status_request,
  output logic                 status_acknowledge,
  input  logic [31:0]          status_data
);

  import dve_pkg::*;

  localparam logic [31:0] IDENTIFIER = 32'h4456_0001;

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT     = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h003;
  localparam logic [9:0] ADDRESS_FRAMES     = 10'h004;
  localparam logic [9:0] ADDRESS_FILLS      = 10'h005;
  localparam logic [9:0] ADDRESS_CENTER     = 10'h008;
  localparam logic [9:0] ADDRESS_INV_RADIUS = 10'h009;
  localparam logic [9:0] ADDRESS_KEY_GAIN   = 10'h00A;
  localparam logic [9:0] ADDRESS_LIGHT_XY   = 10'h00B;
  localparam logic [9:0] ADDRESS_LIGHT_Z    = 10'h00C;
  localparam logic [9:0] ADDRESS_M00        = 10'h010;
  localparam logic [9:0] ADDRESS_M01        = 10'h011;
  localparam logic [9:0] ADDRESS_M02        = 10'h012;
  localparam logic [9:0] ADDRESS_M10        = 10'h013;
  localparam logic [9:0] ADDRESS_M11        = 10'h014;
  localparam logic [9:0] ADDRESS_M12        = 10'h015;
  localparam logic [9:0] ADDRESS_M20        = 10'h016;
  localparam logic [9:0] ADDRESS_M21        = 10'h017;
  localparam logic [9:0] ADDRESS_M22        = 10'h018;
  localparam logic [9:0] ADDRESS_TEX_SIZE   = 10'h01C;
  localparam logic [9:0] ADDRESS_U_MAP      = 10'h01D;
  localparam logic [9:0] ADDRESS_V_MAP      = 10'h01E;

  function automatic logic is_shadow(input logic [9:0] address);
    case (address)
      ADDRESS_CTRL,
      ADDRESS_CENTER,
      ADDRESS_INV_RADIUS,
      ADDRESS_KEY_GAIN,
      ADDRESS_LIGHT_XY,
      ADDRESS_LIGHT_Z,
      ADDRESS_M00,
      ADDRESS_M01,
      ADDRESS_M02,
      ADDRESS_M10,
      ADDRESS_M11,
      ADDRESS_M12,
      ADDRESS_M20,
      ADDRESS_M21,
      ADDRESS_M22,
      ADDRESS_TEX_SIZE,
      ADDRESS_U_MAP,
      ADDRESS_V_MAP: return 1'b1;
      default:       return 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       transfer;
  logic [9:0] word_address;
  logic       size_error;
  logic       lock_error;
  logic       error;

  logic       data_write;
  logic [9:0] data_address;
  logic       commit_pending;
  logic       commit_written;
  logic       error_second;

  // hresetn is timed on hclk, so it qualifies the transfer directly. No
  // register then loads from the bus while the fabric is in reset, hrdata
  // included, which has no reset of its own.
  assign transfer = hresetn && hsel && hready && htrans[1];
  assign word_address = haddr[11:2];
  assign size_error = hsize != 3'd2;

  // A shadow write is refused from the COMMIT write on, including the one in
  // the data phase now.
  assign lock_error = hwrite && is_shadow(word_address) && (commit_pending || commit_written);
  assign error = transfer && (size_error || lock_error);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_address <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= 1'b0;
      if (error_second) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else if (hready) begin
        hreadyout <= !error;
        hresp <= error;
        error_second <= error;
      end

      if (hready) begin
        data_write <= transfer && hwrite && !error;
        data_address <= word_address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase writes
  // ---------------------------------------------------------------------------

  dve_config_t shadow_next;

  assign commit_written = data_write && data_address == ADDRESS_COMMIT && hwdata[0] && !commit_pending;

  always_comb begin
    shadow_next = shadow;
    if (data_write) begin
      case (data_address)
        ADDRESS_CTRL: shadow_next.enable = hwdata[0];
        ADDRESS_CENTER: begin
          shadow_next.cx = hwdata[11:0];
          shadow_next.cy = hwdata[27:16];
        end
        ADDRESS_INV_RADIUS: shadow_next.inv_radius = hwdata[15:0];
        ADDRESS_KEY_GAIN: shadow_next.key_gain = hwdata[15:0];
        ADDRESS_LIGHT_XY: begin
          shadow_next.lx = hwdata[15:0];
          shadow_next.ly = hwdata[31:16];
        end
        ADDRESS_LIGHT_Z: begin
          shadow_next.lz = hwdata[15:0];
          shadow_next.ambient = hwdata[23:16];
        end
        ADDRESS_M00: shadow_next.m00 = hwdata[15:0];
        ADDRESS_M01: shadow_next.m01 = hwdata[15:0];
        ADDRESS_M02: shadow_next.m02 = hwdata[15:0];
        ADDRESS_M10: shadow_next.m10 = hwdata[15:0];
        ADDRESS_M11: shadow_next.m11 = hwdata[15:0];
        ADDRESS_M12: shadow_next.m12 = hwdata[15:0];
        ADDRESS_M20: shadow_next.m20 = hwdata[15:0];
        ADDRESS_M21: shadow_next.m21 = hwdata[15:0];
        ADDRESS_M22: shadow_next.m22 = hwdata[15:0];
        ADDRESS_TEX_SIZE: begin
          shadow_next.width4 = hwdata[9:0];
          shadow_next.height4 = hwdata[25:16];
        end
        ADDRESS_U_MAP: begin
          shadow_next.u_scale = hwdata[15:0];
          shadow_next.u_offset = hwdata[31:16];
        end
        ADDRESS_V_MAP: begin
          shadow_next.v_scale = hwdata[15:0];
          shadow_next.v_offset = hwdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Shadow registers carry no reset, so a fabric reset can never change a
  // value while the core copies it.
  always_ff @(posedge hclk) begin
    shadow <= shadow_next;
  end

  // ---------------------------------------------------------------------------
  // Commit request
  // ---------------------------------------------------------------------------

  logic commit_acknowledge_sync;

  dve_sync2 u_commit_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (commit_acknowledge),
    .q       (commit_acknowledge_sync)
  );

  // The request rises at the edge that completes the COMMIT write, after
  // every earlier shadow write has landed.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
    end else if (commit_written) begin
      commit_request <= 1'b1;
    end else if (commit_acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  assign commit_pending = commit_request || commit_acknowledge_sync;

  // ---------------------------------------------------------------------------
  // Status capture
  // ---------------------------------------------------------------------------

  logic        status_request_sync;
  logic [15:0] frames;
  logic [15:0] fills;

  dve_sync2 u_status_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (status_request),
    .q       (status_request_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_acknowledge <= 1'b0;
      frames <= '0;
      fills <= '0;
    end else begin
      status_acknowledge <= status_request_sync;
      if (status_request_sync && !status_acknowledge) begin
        frames <= status_data[15:0];
        fills <= status_data[31:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Read data is registered in the address phase. A read that follows a write
  // to the same register sees the write through shadow_next.
  logic        pending_next;
  logic [31:0] read_value;

  assign pending_next = commit_pending || commit_written;

  always_comb begin
    case (word_address)
      ADDRESS_ID:         read_value = IDENTIFIER;
      ADDRESS_CTRL:       read_value = {31'd0, shadow_next.enable};
      ADDRESS_STATUS:     read_value = {31'd0, pending_next};
      ADDRESS_FRAMES:     read_value = {16'd0, frames};
      ADDRESS_FILLS:      read_value = {16'd0, fills};
      ADDRESS_CENTER:     read_value = {4'd0, shadow_next.cy, 4'd0, shadow_next.cx};
      ADDRESS_INV_RADIUS: read_value = {16'd0, shadow_next.inv_radius};
      ADDRESS_KEY_GAIN:   read_value = {16'd0, shadow_next.key_gain};
      ADDRESS_LIGHT_XY:   read_value = {shadow_next.ly, shadow_next.lx};
      ADDRESS_LIGHT_Z:    read_value = {8'd0, shadow_next.ambient, shadow_next.lz};
      ADDRESS_M00:        read_value = {16'd0, shadow_next.m00};
      ADDRESS_M01:        read_value = {16'd0, shadow_next.m01};
      ADDRESS_M02:        read_value = {16'd0, shadow_next.m02};
      ADDRESS_M10:        read_value = {16'd0, shadow_next.m10};
      ADDRESS_M11:        read_value = {16'd0, shadow_next.m11};
      ADDRESS_M12:        read_value = {16'd0, shadow_next.m12};
      ADDRESS_M20:        read_value = {16'd0, shadow_next.m20};
      ADDRESS_M21:        read_value = {16'd0, shadow_next.m21};
      ADDRESS_M22:        read_value = {16'd0, shadow_next.m22};
      ADDRESS_TEX_SIZE:   read_value = {6'd0, shadow_next.height4, 6'd0, shadow_next.width4};
      ADDRESS_U_MAP:      read_value = {shadow_next.u_offset, shadow_next.u_scale};
      ADDRESS_V_MAP:      read_value = {shadow_next.v_offset, shadow_next.v_scale};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer && !hwrite && !error) begin
      hrdata <= read_value;
    end
  end

endmodule
