// =============================================================================
// dve_cache_texel_read.sv   data banks, fills, replay and hit decision
// =============================================================================

module dve_cache_texel_read
  import dve_cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         entry_valid,
  input  read_entry_t  entry,
  input  logic         entry_valid_next,
  input  read_entry_t  entry_next,
  output logic         entry_issue,
  output logic         entry_free,
  output logic         entry_rewind,
  output logic         replay_next,

  input  logic         reset_sweep,
  input  logic         reset_sweep_next,
  input  logic [7:0]   sweep_set,

  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [127:0] fill_rsp_data,
  input  logic [9:0]   fill_rsp_tag,

  output logic         retire,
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
  output logic [4:0]   out_flags
);

  // ---------------------------------------------------------------------------
  // Fill response port
  // ---------------------------------------------------------------------------

  logic         response_valid;
  logic [127:0] response_data;
  logic [9:0]   response_tag;
  logic [7:0]   response_set;
  logic         response_way;
  logic         response_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      fill_rsp_ready <= ~reset_sweep_next;
      response_valid <= fill_rsp_valid & fill_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= fill_rsp_data;
    response_tag  <= fill_rsp_tag;
  end

  assign response_set   = response_tag[7:0];
  assign response_way   = response_tag[8];
  assign response_stamp = response_tag[9];

  // ---------------------------------------------------------------------------
  // Data port A: fill write and reset sweep
  // ---------------------------------------------------------------------------

  // A response is written through registers beside the pins, two edges after
  // the port register takes it. The data of a bank serves both its ways.
  logic [1:0]            fill_write;
  logic [7:0]            fill_set;
  logic [3:0][31:0]      fill_data;
  logic [3:0][1:0]       data_fill_write_pin;
  logic [3:0][1:0][7:0]  data_fill_address_pin;
  logic [3:0][30:0]      data_fill_data_pin;
  logic [3:0][31:0]      data_fill_wdata;
  logic                  fill_late_valid;
  logic [7:0]            fill_late_set;
  logic                  fill_late_way;

  always_comb begin
    fill_set = reset_sweep ? sweep_set : response_set;
    for (int w = 0; w < 2; w++) begin
      fill_write[w] = reset_sweep | (response_valid & (response_way == 1'(w)));
    end
    for (int b = 0; b < 4; b++) begin
      fill_data[b]       = reset_sweep ? 32'd0 : {response_stamp, 1'b0, response_data[32*b +: 30]};
      data_fill_wdata[b] = {data_fill_data_pin[b][30], 1'b0, data_fill_data_pin[b][29:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fill_write_pin <= '0;
      fill_late_valid     <= 1'b0;
    end else begin
      data_fill_write_pin <= {4{fill_write}};
      fill_late_valid     <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      data_fill_address_pin[b] <= {2{fill_set}};
      data_fill_data_pin[b]    <= {fill_data[b][31], fill_data[b][29:0]};
    end
    fill_late_set <= response_set;
    fill_late_way <= response_way;
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // The read that the data macros make at the next edge is decided one cycle
  // earlier and held in registers beside the pins, with a copy for the
  // stages behind. While the head replays, its own copy is read every cycle.
  logic                  replay;
  read_entry_t           read_entry;
  logic                  fail;
  logic                  enter;
  read_entry_t           decision_entry;
  read_entry_t           issue_next;
  logic                  issue_valid_next;
  read_entry_t           issue_entry;
  logic                  issue_valid;
  logic [3:0][1:0]       data_read_pin;
  logic [3:0][1:0][7:0]  data_address_pin;
  logic [3:0]            collision;

  // A replay never starts at an edge at which an entry enters the decision
  // stage, so it reads the registered decision entry, and retire only
  // selects between results formed without it.
  always_comb begin
    replay_next      = replay ? ~retire : fail;
    issue_next       = replay_next ? decision_entry : entry_next;
    issue_valid_next = replay_next | entry_valid_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      data_read_pin <= '0;
    end else begin
      issue_valid <= issue_valid_next;
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 2; w++) begin
          data_read_pin[b][w] <= issue_valid_next & issue_next.inside_sphere & (issue_next.way[b] == 1'(w));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_entry <= issue_next;
    for (int b = 0; b < 4; b++) begin
      data_address_pin[b] <= {2{issue_next.set[b]}};
    end
  end

  assign entry_issue = ~replay & entry_valid;

  // The fill that the macros write at the edge of this read comes from the
  // response taken one edge earlier
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      collision[b] = fill_late_valid
                   & issue_entry.inside_sphere
                   & (issue_entry.set[b] == fill_late_set)
                   & (issue_entry.way[b] == fill_late_way);
    end
  end

  // ---------------------------------------------------------------------------
  // Data macros, bank b way w
  // ---------------------------------------------------------------------------

  logic [3:0][1:0][31:0] data_dout;
  logic [3:0][1:0][31:0] data_pin;

  dve_sram_2p_256x32 u_data0_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[0][0]),
    .a_addr  (data_fill_address_pin[0][0]),
    .a_wdata (data_fill_wdata[0]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[0][0]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[0][0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[0][0])
  );

  dve_sram_2p_256x32 u_data0_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[0][1]),
    .a_addr  (data_fill_address_pin[0][1]),
    .a_wdata (data_fill_wdata[0]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[0][1]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[0][1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[0][1])
  );

  dve_sram_2p_256x32 u_data1_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[1][0]),
    .a_addr  (data_fill_address_pin[1][0]),
    .a_wdata (data_fill_wdata[1]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[1][0]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[1][0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[1][0])
  );

  dve_sram_2p_256x32 u_data1_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[1][1]),
    .a_addr  (data_fill_address_pin[1][1]),
    .a_wdata (data_fill_wdata[1]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[1][1]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[1][1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[1][1])
  );

  dve_sram_2p_256x32 u_data2_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[2][0]),
    .a_addr  (data_fill_address_pin[2][0]),
    .a_wdata (data_fill_wdata[2]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[2][0]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[2][0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[2][0])
  );

  dve_sram_2p_256x32 u_data2_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[2][1]),
    .a_addr  (data_fill_address_pin[2][1]),
    .a_wdata (data_fill_wdata[2]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[2][1]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[2][1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[2][1])
  );

  dve_sram_2p_256x32 u_data3_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[3][0]),
    .a_addr  (data_fill_address_pin[3][0]),
    .a_wdata (data_fill_wdata[3]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[3][0]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[3][0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[3][0])
  );

  dve_sram_2p_256x32 u_data3_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (data_fill_write_pin[3][1]),
    .a_addr  (data_fill_address_pin[3][1]),
    .a_wdata (data_fill_wdata[3]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (data_read_pin[3][1]),
    .b_write (1'b0),
    .b_addr  (data_address_pin[3][1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (data_dout[3][1])
  );

  always_ff @(posedge clk) begin
    data_pin <= data_dout;
  end

  // ---------------------------------------------------------------------------
  // Read in flight
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_replay;
  logic [3:0]  read_collision;
  logic        read_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_replay <= 1'b0;
    end else begin
      read_valid  <= issue_valid & ~read_discard;
      read_replay <= replay;
    end
  end

  always_ff @(posedge clk) begin
    read_entry     <= issue_entry;
    read_collision <= collision;
  end

  // ---------------------------------------------------------------------------
  // Hit decision
  // ---------------------------------------------------------------------------

  logic             decision_valid;
  logic             decision_fresh;
  logic [3:0]       decision_collision;
  logic [3:0][31:0] texel;
  logic [3:0]       match;
  logic             hit;
  logic             decide;
  logic             accept;
  logic             arrive_normal;
  logic             arrive_replay;

  // The stamp check uses its own registers, one pair per bank and way, so
  // that the texel select of the output register does not load it. A bank
  // matches when the way it reads holds the expected stamp.
  logic [3:0][1:0] expect_set;
  logic [3:0][1:0] expect_clear;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      texel[b] = decision_entry.way[b] ? data_pin[b][1] : data_pin[b][0];
      match[b] = ~decision_collision[b]
               & ((expect_set[b][0] & data_pin[b][0][31]) | (expect_clear[b][0] & ~data_pin[b][0][31])
                | (expect_set[b][1] & data_pin[b][1][31]) | (expect_clear[b][1] & ~data_pin[b][1][31]));
    end
  end

  assign hit           = ~decision_entry.inside_sphere | (&match);
  assign decide        = decision_valid & decision_fresh;
  assign accept        = ~out_valid | out_ready;
  assign retire        = decide & hit & accept;
  assign fail          = decide & ~retire;
  assign arrive_normal = read_valid & ~read_replay;
  assign arrive_replay = read_valid & read_replay;
  assign enter         = arrive_normal & (~decision_valid | retire);

  // A failed decision discards the read issued at the same edge. During a
  // replay that read is the head's own, and it is useless once the head
  // retires.
  assign read_discard = replay ? retire : fail;
  assign entry_free   = enter;
  assign entry_rewind = fail & ~replay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay         <= 1'b0;
      decision_valid <= 1'b0;
      decision_fresh <= 1'b0;
    end else begin
      replay         <= replay_next;
      decision_valid <= (decision_valid & ~retire) | enter;
      decision_fresh <= enter | (arrive_replay & decision_valid & ~retire);
    end
  end

  logic decision_clk;

  dve_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_entry <= read_entry;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        expect_set[b][w]   <= (read_entry.way[b] == 1'(w)) & read_entry.stamp[b];
        expect_clear[b][w] <= (read_entry.way[b] == 1'(w)) & ~read_entry.stamp[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    decision_collision <= read_collision;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= retire | (out_valid & ~out_ready);
    end
  end

  dve_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Texels move from bank order to quad order
  always_ff @(posedge output_clk) begin
    out_t00       <= texel[{decision_entry.v0_odd, decision_entry.u0_odd}][29:0];
    out_t10       <= texel[{decision_entry.v0_odd, ~decision_entry.u0_odd}][29:0];
    out_t01       <= texel[{~decision_entry.v0_odd, decision_entry.u0_odd}][29:0];
    out_t11       <= texel[{~decision_entry.v0_odd, ~decision_entry.u0_odd}][29:0];
    out_fu        <= decision_entry.fu;
    out_fv        <= decision_entry.fv;
    out_inside    <= decision_entry.inside_sphere;
    out_intensity <= decision_entry.intensity;
    out_key       <= decision_entry.key;
    out_flags     <= decision_entry.flags;
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(replay && arrive_normal));
      assert (!(replay_next && enter));
      assert (!(arrive_normal && decision_valid && !retire && !fail));
      assert (!(reset_sweep && (issue_valid || response_valid)));

      // the registered read is the one that the record buffer head or the
      // replaying head asks for in this cycle
      assert (issue_valid == (replay || entry_valid));
      if (issue_valid) begin
        assert (issue_entry == (replay ? decision_entry : entry));
      end
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 2; w++) begin
          assert (data_read_pin[b][w] == (issue_valid && issue_entry.inside_sphere && issue_entry.way[b] == 1'(w)));
        end
      end
    end
  end

endmodule
