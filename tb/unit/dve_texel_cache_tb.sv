// =============================================================================
// dve_texel_cache_tb.sv     texel cache unit testbench
// =============================================================================

`timescale 1ns / 1ps

module dve_texel_cache_tb;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  cfg_width = 12'd64;
  logic [11:0]  cfg_height = 12'd64;
  logic [1:0]   in_level = 2'd0;
  logic         probe_hold;
  logic         in_valid = 1'b0;
  logic [10:0]  in_u0 = '0;
  logic [10:0]  in_v0 = '0;
  logic [3:0]   in_fu = '0;
  logic [3:0]   in_fv = '0;
  logic         in_inside = 1'b0;
  logic [7:0]   in_intensity = '0;
  logic [9:0]   in_key = '0;
  logic [4:0]   in_flags = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [29:0]  out_t00;
  logic [29:0]  out_t10;
  logic [29:0]  out_t01;
  logic [29:0]  out_t11;
  logic [3:0]   out_fu;
  logic [3:0]   out_fv;
  logic         out_inside;
  logic [7:0]   out_intensity;
  logic [9:0]   out_key;
  logic [4:0]   out_flags;
  logic         cache_empty;
  logic         sweep_busy;
  logic         frame_sweep;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [19:0]  fill_req_addr;
  logic [1:0]   fill_req_level;
  logic [9:0]   fill_req_tag;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_ready;
  logic [127:0] fill_rsp_data = '0;
  logic [9:0]   fill_rsp_tag = '0;

  always #3.521 clk = ~clk;

  // Every pixel is of level 0
  dve_texel_cache u_dut (
    .cfg_width  ({4{cfg_width}}),
    .cfg_height ({4{cfg_height}}),
    .*
  );

  // ---------------------------------------------------------------------------
  // Reference texture, after the verification plan's noise formula
  // ---------------------------------------------------------------------------

  function automatic logic [29:0] texel(input int unsigned u, input int unsigned v, input int unsigned seed);
    logic [31:0] h;

    h = u * 32'h9E3779B1 + v * 32'h85EBCA77 + seed * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h[29:0];
  endfunction

  function automatic int unsigned u_next(input int unsigned u0);
    return (u0 + 1 == cfg_width) ? 0 : (u0 + 1) % 2048;
  endfunction

  function automatic int unsigned v_next(input int unsigned v0);
    return (v0 + 1 == cfg_height) ? 0 : v0 + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Run state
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
    logic [31:0] seed;
  } stimulus_t;

  typedef struct packed {
    logic [9:0]   bu;
    logic [9:0]   bv;
    logic [9:0]   tag;
    logic [127:0] data;
    logic [63:0]  due;
  } fill_t;

  stimulus_t  stimulus [$];
  stimulus_t  expected [$];
  longint     take_cycle [$];
  stimulus_t  current;
  fill_t      outstanding [$];
  fill_t      response;

  longint     cycle = 0;
  int         errors = 0;
  int         gap_percent = 0;
  int         out_ready_percent = 100;
  int         fill_req_ready_percent = 100;
  int         fill_latency_min = 32;
  int         fill_latency_max = 128;
  logic [31:0] store_seed = 32'd1;
  logic       in_reset = 1'b1;
  logic       preload_valid = 1'b0;
  stimulus_t  preload;

  longint     taken = 0;
  longint     delivered = 0;
  longint     fills = 0;
  longint     first_take = -1;
  longint     first_delivery = -1;
  longint     last_delivery = 0;
  longint     min_latency = 1000000;
  longint     max_latency = 0;

  // coverage of the mechanisms under test
  longint     stall_cycles = 0;
  longint     stall_no_way = 0;
  longint     stall_store_full = 0;
  longint     stall_tag_room = 0;
  longint     stall_fill_room = 0;
  longint     skid_cycles = 0;
  longint     write_waits = 0;
  longint     stage_keeps = 0;
  longint     keep_limits = 0;
  longint     forwarded_hits = 0;
  longint     replays = 0;
  longint     collisions = 0;
  longint     store_drops = 0;
  longint     macro_collisions = 0;
  longint     max_store = 0;
  longint     sweeps = 0;
  longint     elided_reads = 0;
  longint     elided_writes = 0;
  longint     prior_hits = 0;
  longint     turnovers = 0;
  longint     vector_frees = 0;
  logic [3:0] last_use_epoch [512];
  longint     evictions = 0;
  longint     max_window = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Address-generation register model
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (in_reset) begin
      in_valid <= 1'b0;
    end else if (!probe_hold) begin
      if (in_valid) begin
        expected.push_back(current);
        take_cycle.push_back(cycle);
        taken++;
        if (first_take < 0) begin
          first_take = cycle;
        end
        if (current.flags[0]) begin
          store_seed = current.seed;
        end
      end
      if (stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
        current = stimulus.pop_front();
        in_valid     <= 1'b1;
        in_u0        <= current.u0;
        in_v0        <= current.v0;
        in_fu        <= current.fu;
        in_fv        <= current.fv;
        in_inside    <= current.inside_sphere;
        in_intensity <= current.intensity;
        in_key       <= current.key;
        in_flags     <= current.flags;
      end else begin
        in_valid <= 1'b0;
        in_u0    <= 11'($urandom);
        in_v0    <= 11'($urandom);
        in_flags <= 5'($urandom) & 5'b11100;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checker
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!in_reset) begin
      out_ready <= $urandom_range(99) < out_ready_percent;
    end

    if (!in_reset && out_valid && out_ready) begin
      stimulus_t   e;
      longint      latency;
      int unsigned u1;
      int unsigned v1;

      if (expected.size() == 0) begin
        fail("pixel delivered with none expected");
      end else begin
        e       = expected.pop_front();
        latency = cycle - take_cycle.pop_front();
        u1      = u_next(e.u0);
        v1      = v_next(e.v0);
        delivered++;
        last_delivery = cycle;
        if (first_delivery < 0) begin
          first_delivery = cycle;
        end
        if (latency < min_latency) begin
          min_latency = latency;
        end
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (out_fu != e.fu || out_fv != e.fv || out_inside != e.inside_sphere || out_intensity != e.intensity
            || out_key != e.key || out_flags != e.flags) begin
          fail($sformatf("pixel %0d fields differ (key %0d, expected %0d)", delivered, out_key, e.key));
        end
        if (e.inside_sphere) begin
          if (out_t00 != texel(e.u0, e.v0, e.seed)) begin
            fail($sformatf("pixel %0d t00 at (%0d,%0d)", delivered, e.u0, e.v0));
          end
          if (out_t10 != texel(u1, e.v0, e.seed)) begin
            fail($sformatf("pixel %0d t10 at (%0d,%0d)", delivered, u1, e.v0));
          end
          if (out_t01 != texel(e.u0, v1, e.seed)) begin
            fail($sformatf("pixel %0d t01 at (%0d,%0d)", delivered, e.u0, v1));
          end
          if (out_t11 != texel(u1, v1, e.seed)) begin
            fail($sformatf("pixel %0d t11 at (%0d,%0d)", delivered, u1, v1));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-store model, answering out of order after 32 to 128 cycles
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (in_reset) begin
      outstanding.delete();
      fill_rsp_valid <= 1'b0;
      fill_req_ready <= 1'b0;
    end else begin
      fill_req_ready <= $urandom_range(99) < fill_req_ready_percent;

      if (fill_req_valid && fill_req_ready) begin
        fill_t f;

        f.bu  = fill_req_addr[9:0];
        f.bv  = fill_req_addr[19:10];
        f.tag = fill_req_tag;
        f.due = cycle + 64'($urandom_range(fill_latency_max, fill_latency_min));
        for (int t = 0; t < 4; t++) begin
          f.data[32*t +: 30] = texel(2 * f.bu + (t % 2), 2 * f.bv + (t / 2), store_seed);
          f.data[32*t + 30 +: 2] = 2'($urandom);
        end
        foreach (outstanding[i]) begin
          if (outstanding[i].tag[8:0] == f.tag[8:0]) begin
            fail($sformatf("second fill outstanding on set %0d way %0d", f.tag[7:0], f.tag[8]));
          end
          if (outstanding[i].bu == f.bu && outstanding[i].bv == f.bv) begin
            fail($sformatf("second fill outstanding for block (%0d,%0d)", f.bu, f.bv));
          end
        end
        outstanding.push_back(f);
        fills++;
      end

      if (fill_rsp_valid && fill_rsp_ready) begin
        fill_rsp_valid <= 1'b0;
      end

      if (!fill_rsp_valid || fill_rsp_ready) begin
        int due [$];

        due.delete();
        foreach (outstanding[i]) begin
          if (outstanding[i].due <= 64'(cycle)) begin
            due.push_back(i);
          end
        end
        if (due.size() > 0) begin
          int pick;

          pick = due[$urandom_range(due.size() - 1)];
          response = outstanding[pick];
          outstanding.delete(pick);
          fill_rsp_valid <= 1'b1;
          fill_rsp_data  <= response.data;
          fill_rsp_tag   <= response.tag;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coverage and interface checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!in_reset) begin
      longint stored;

      if (u_dut.u_probe.compare_valid && u_dut.u_probe.stall) begin
        stall_cycles++;
        if (u_dut.u_probe.store_full) begin
          stall_store_full++;
        end
        if (u_dut.u_probe.pixel_inside && |(u_dut.u_probe.compare_entry.primary & u_dut.u_probe.no_way)) begin
          stall_no_way++;
        end
        if (4'($countones(u_dut.u_probe.allocate)) > u_dut.u_probe.tag_room) begin
          stall_tag_room++;
        end
        if (4'($countones(u_dut.u_probe.allocate)) > u_dut.u_probe.fill_room) begin
          stall_fill_room++;
        end
      end
      if (u_dut.u_probe.front_count > 1) begin
        skid_cycles++;
      end
      for (int b = 0; b < 4; b++) begin
        if (u_dut.u_probe.read_pixel_next && u_dut.u_probe.elide_next[b]) begin
          elided_reads++;
          if (u_dut.u_probe.collide_next[b]) begin
            elided_writes++;
          end
        end
      end
      if (u_dut.u_probe.turn) begin
        turnovers++;
      end
      if (u_dut.u_probe.read_blocked) begin
        write_waits++;
        if (u_dut.u_probe.staged_valid) begin
          keep_limits++;
        end
      end
      if (u_dut.u_probe.stage_keep) begin
        stage_keeps++;
      end
      if (u_dut.u_probe.compare_pass && u_dut.u_probe.pixel_inside) begin
        for (int b = 0; b < 4; b++) begin
          if (u_dut.u_probe.need_use[b] && u_dut.u_probe.hit[b]) begin
            if (u_dut.u_probe.compare_forwarded[b]) begin
              forwarded_hits++;
            end
            if (u_dut.u_probe.prior_hit[b]) begin
              prior_hits++;
            end
          end
        end
      end
      if (u_dut.u_texel_read.fail && !u_dut.u_texel_read.replay) begin
        replays++;
      end
      if (u_dut.u_texel_read.decide && |u_dut.u_texel_read.decision_collision) begin
        collisions++;
      end
      if (u_dut.u_store.drop) begin
        store_drops++;
      end
      stored = longint'(u_dut.u_store.write_ptr - u_dut.u_store.commit_ptr);
      if (stored > max_store) begin
        max_store = stored;
      end
      if (sweep_busy && !probe_hold) begin
        fail("probe_hold low during a sweep");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag words against every write that has entered the port B stage
  // ---------------------------------------------------------------------------

  // The held word of each bank and the words of the lookup pixel must hold
  // every write popped so far, whether it is staged, kept in the stage,
  // pending or issued. Sweep writes are not forwarded, and a bank's word is
  // checked again from its first read after a sweep.
  dve_cache_pkg::tag_half_t shadow [256][2];
  logic [3:0][7:0]          word_set;
  logic [3:0]               word_defined = '0;
  longint                   word_checks = 0;

  always @(posedge clk) begin
    if (!rst_n || u_dut.u_probe.sweeping) begin
      word_defined = '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (u_dut.u_probe.pin_fresh[b]) begin
          word_defined[b] = 1'b1;
        end
        if (word_defined[b]) begin
          word_checks++;
          if (u_dut.u_probe.current[b] != {shadow[word_set[b]][1], shadow[word_set[b]][0]}) begin
            fail($sformatf("bank %0d holds a word of set %0d without a popped write", b, word_set[b]));
          end
        end
        if (u_dut.u_probe.lookup_valid && u_dut.u_probe.lookup_entry.pixel.inside_sphere
            && u_dut.u_probe.lookup_base[b] != {shadow[u_dut.u_probe.lookup_entry.set[b]][1],
                                                shadow[u_dut.u_probe.lookup_entry.set[b]][0]}) begin
          fail($sformatf("lookup bank %0d misses a popped write to set %0d", b, u_dut.u_probe.lookup_entry.set[b]));
        end
      end
    end
    word_set = u_dut.u_probe.last_set;

    if (u_dut.u_probe.tag_b_write && !u_dut.u_probe.stage_keep) begin
      logic [7:0] set;
      logic [3:0] groups;

      set    = u_dut.u_probe.tag_b_address;
      groups = u_dut.u_probe.tag_b_groups;
      for (int w = 0; w < 2; w++) begin
        if (groups[2 * w]) begin
          shadow[set][w].tag = u_dut.u_probe.tag_b_half.tag;
        end
        if (groups[2 * w + 1]) begin
          shadow[set][w].stamp = u_dut.u_probe.tag_b_half.stamp;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lines in use by the window
  // ---------------------------------------------------------------------------

  // Each pixel that passes the compare holds its lines until it passes the
  // hit decision. A valid line must never be replaced while one is held.
  int          line_users [512];
  logic [8:0]  window_lines [$][$];

  always @(posedge clk) begin
    if (in_reset) begin
      foreach (line_users[i]) begin
        line_users[i] = 0;
      end
      window_lines.delete();
    end else begin
      if (u_dut.u_texel_read.retire) begin
        if (window_lines.size() == 0) begin
          fail("retirement with an empty window");
        end else begin
          foreach (window_lines[0][k]) begin
            line_users[window_lines[0][k]]--;
          end
          window_lines.pop_front();
        end
      end
      if (u_dut.u_probe.compare_pass) begin
        logic [8:0] lines [$];
        longint     size;

        lines.delete();
        size = longint'(u_dut.u_probe.compare_seq - u_dut.u_probe.retire_seq);
        if (size > max_window) begin
          max_window = size;
        end

        // The victim choice sees the epoch of each recent way's last use
        for (int b = 0; b < 4; b++) begin
          if (u_dut.u_probe.need_use[b] && !u_dut.u_probe.hit[b]) begin
            for (int w = 0; w < 2; w++) begin
              logic [8:0] line;

              line = {u_dut.u_probe.compare_entry.set[b], 1'(w)};
              if (u_dut.u_probe.view[b][w].valid && u_dut.u_probe.view[b][w].recent
                  && u_dut.u_probe.view[b][w].epoch != last_use_epoch[line]) begin
                fail($sformatf("set %0d way %0d seen with epoch %0d, last used in epoch %0d",
                               line[8:1], w, u_dut.u_probe.view[b][w].epoch, last_use_epoch[line]));
              end
            end
          end
        end
        for (int b = 0; b < 4; b++) begin
          if (u_dut.u_probe.need_use[b]) begin
            last_use_epoch[{u_dut.u_probe.compare_entry.set[b], u_dut.u_probe.way[b]}] = u_dut.u_probe.compare_seq[8:5];
          end
        end
        for (int b = 0; b < 4; b++) begin
          if (u_dut.u_probe.need_use[b]) begin
            logic [8:0] line;
            logic       victim_valid;
            logic       victim_recent;
            logic [3:0] victim_epoch;

            line          = {u_dut.u_probe.compare_entry.set[b], u_dut.u_probe.way[b]};
            victim_valid  = u_dut.u_probe.view[b][u_dut.u_probe.way[b]].valid;
            victim_recent = u_dut.u_probe.view[b][u_dut.u_probe.way[b]].recent;
            victim_epoch  = u_dut.u_probe.view[b][u_dut.u_probe.way[b]].epoch;
            if (!u_dut.u_probe.hit[b] && victim_valid) begin
              evictions++;
              if (line_users[line] != 0) begin
                fail($sformatf("set %0d way %0d evicted while %0d pixels of the window use it",
                               line[8:1], line[0], line_users[line]));
              end
              if (!victim_recent && u_dut.u_probe.window[victim_epoch]) begin
                vector_frees++;
              end
            end
            line_users[line]++;
            lines.push_back(line);
          end
        end
        window_lines.push_back(lines);
      end
    end
  end

  // Every rising-edge block has run by the falling edge
  always @(negedge clk) begin
    if (!in_reset && cache_empty != (expected.size() == 0)) begin
      fail($sformatf("cache_empty %0d with %0d pixels inside", cache_empty, expected.size()));
    end
  end

  // ---------------------------------------------------------------------------
  // Read and write of one data word at one edge
  // ---------------------------------------------------------------------------

  // The macro model returns the old word when port B reads the word that
  // port A writes at the same edge, where the macro itself gives no defined
  // data. No hit may be decided on such a read.
  logic [3:0][1:0] collided_now;
  logic [3:0][1:0] collided_macro;
  logic [3:0][1:0] collided_pin;

  `define DATA_COLLISION(B, W) \
    collided_now[B][W] = u_dut.u_texel_read.u_data``B``_``W.b_read && !scan_en \
                       && u_dut.u_texel_read.u_data``B``_``W.a_write \
                       && u_dut.u_texel_read.u_data``B``_``W.a_addr == u_dut.u_texel_read.u_data``B``_``W.b_addr;

  // The word read is replaced by the new stamp over inverted texel bits, so
  // that a hit decided on it would show as a wrong texel.
  `define DATA_CORRUPT(B, W) \
    if (collided_macro[B][W]) begin \
      u_dut.u_texel_read.u_data``B``_``W.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = \
        {collided_data[B][31], ~collided_data[B][30:0]}; \
    end

  logic [3:0][31:0] collided_data;

  always @(negedge clk) begin
    `DATA_CORRUPT(0, 0)
    `DATA_CORRUPT(0, 1)
    `DATA_CORRUPT(1, 0)
    `DATA_CORRUPT(1, 1)
    `DATA_CORRUPT(2, 0)
    `DATA_CORRUPT(2, 1)
    `DATA_CORRUPT(3, 0)
    `DATA_CORRUPT(3, 1)
  end

  always @(posedge clk) begin
    collided_data[0] <= u_dut.u_texel_read.u_data0_0.a_wdata;
    collided_data[1] <= u_dut.u_texel_read.u_data1_0.a_wdata;
    collided_data[2] <= u_dut.u_texel_read.u_data2_0.a_wdata;
    collided_data[3] <= u_dut.u_texel_read.u_data3_0.a_wdata;
  end

  always @(posedge clk) begin
    `DATA_COLLISION(0, 0)
    `DATA_COLLISION(0, 1)
    `DATA_COLLISION(1, 0)
    `DATA_COLLISION(1, 1)
    `DATA_COLLISION(2, 0)
    `DATA_COLLISION(2, 1)
    `DATA_COLLISION(3, 0)
    `DATA_COLLISION(3, 1)
    if (!in_reset && u_dut.u_texel_read.retire && u_dut.u_texel_read.decision_entry.inside_sphere) begin
      for (int b = 0; b < 4; b++) begin
        if (collided_pin[b][u_dut.u_texel_read.decision_entry.way[b]]) begin
          fail($sformatf("hit decided on a read that met a fill write in bank %0d", b));
        end
      end
    end
    collided_pin   <= collided_macro;
    collided_macro <= collided_now;
    if (|collided_now) begin
      macro_collisions++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and sweep
  // ---------------------------------------------------------------------------

  // Resets mid-cycle, as the synchronizer asserts it asynchronously
  task automatic core_reset(input int cycles);
    #1.3;
    rst_n    = 1'b0;
    in_reset = 1'b1;
    stimulus.delete();
    expected.delete();
    take_cycle.delete();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;

    // A pixel waits in the address-generation register through the sweep
    // and must be taken at the first edge after it
    if (preload_valid) begin
      current       = preload;
      in_valid      = 1'b1;
      in_u0         = preload.u0;
      in_v0         = preload.v0;
      in_fu         = preload.fu;
      in_fv         = preload.fv;
      in_inside     = preload.inside_sphere;
      in_intensity  = preload.intensity;
      in_key        = preload.key;
      in_flags      = preload.flags;
      preload_valid = 1'b0;
    end
    check_reset_sweep();
  endtask

  task automatic check_reset_sweep();
    int length;

    length = 0;
    @(posedge clk);
    while (sweep_busy) begin
      if (!probe_hold || fill_rsp_ready) begin
        fail("probe_hold low or fill_rsp_ready high during the reset sweep");
      end
      length++;
      @(posedge clk);
    end
    if (length != 256) begin
      fail($sformatf("reset sweep lasted %0d cycles", length));
    end
    if (probe_hold) begin
      fail("probe_hold still high after the reset sweep");
    end
    sweeps++;
  endtask

  // Frame sweeps are timed from sweep_busy
  always @(posedge clk) begin
    static int frame_sweep = 0;

    if (in_reset) begin
      frame_sweep = 0;
    end else if (sweep_busy && u_dut.u_probe.state == 2'd3) begin
      frame_sweep++;
    end else if (frame_sweep != 0) begin
      if (frame_sweep != 256) begin
        fail($sformatf("frame sweep lasted %0d cycles", frame_sweep));
      end
      sweeps++;
      frame_sweep = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic stimulus_t make_pixel(input int unsigned u0, input int unsigned v0, input bit inside_sphere, input logic [31:0] seed);
    stimulus_t p;

    p.u0        = 11'(u0);
    p.v0        = 11'(v0);
    p.fu        = 4'($urandom);
    p.fv        = 4'($urandom);
    p.inside_sphere = inside_sphere;
    p.intensity = 8'($urandom);
    p.key       = 10'($urandom);
    p.flags     = 5'($urandom) & 5'b11100;
    p.seed      = seed;
    return p;
  endfunction

  // Raster-like walk with fractional steps and occasional jumps
  task automatic add_walk(input int count, input int inside_percent, input logic [31:0] seed);
    int unsigned u;
    int unsigned v;

    u = $urandom_range(cfg_width - 1);
    v = $urandom_range(cfg_height - 1);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(199) == 0) begin
        u = $urandom_range(cfg_width - 1);
        v = $urandom_range(cfg_height - 1);
      end else if ($urandom_range(63) == 0) begin
        v = (v + $urandom_range(2)) % cfg_height;
      end
      u = (u + $urandom_range(2)) % cfg_width;
      if ($urandom_range(499) == 0) begin
        u = cfg_width + $urandom_range(2047 - cfg_width);
      end
      stimulus.push_back(make_pixel(u, v, $urandom_range(99) < inside_percent, seed));
    end
  endtask

  task automatic add_random(input int count, input logic [31:0] seed);
    for (int i = 0; i < count; i++) begin
      stimulus.push_back(make_pixel($urandom_range(cfg_width - 1), $urandom_range(cfg_height - 1),
                                    $urandom_range(9) != 0, seed));
    end
  endtask

  task automatic add_region(input int u_base, input int v_base, input int width, input int height, input logic [31:0] seed);
    for (int v = 0; v < height; v++) begin
      for (int u = 0; u < width; u++) begin
        stimulus.push_back(make_pixel(u_base + u, v_base + v, 1'b1, seed));
      end
    end
  endtask

  // One frame or field, flagged with sof and eof
  task automatic add_frame(input int count, input logic [31:0] seed);
    int first;

    first = stimulus.size();
    add_walk(count, 85, seed);
    stimulus[first].flags[0]  = 1'b1;
    stimulus[$].flags[1]      = 1'b1;
  endtask

  task automatic drain(input int limit);
    longint last;
    longint start;

    start = cycle;
    last  = delivered;
    while (stimulus.size() > 0 || expected.size() > 0 || in_valid) begin
      @(posedge clk);
      if (delivered != last) begin
        last  = delivered;
        start = cycle;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no progress for %0d cycles, %0d pixels pending", limit, expected.size()));
        $display("STATE replay %0d decision %0d/%0d match %b coll %b way %b stamp %b inside %0d buffer %0d/%0d entry_valid %0d store w%0d c%0d r%0d stage %0d%0d outstanding %0d",
                 u_dut.u_texel_read.replay, u_dut.u_texel_read.decision_valid, u_dut.u_texel_read.decision_fresh,
                 u_dut.u_texel_read.match, u_dut.u_texel_read.decision_collision,
                 u_dut.u_texel_read.decision_entry.way, u_dut.u_texel_read.decision_entry.stamp,
                 u_dut.u_texel_read.decision_entry.inside_sphere,
                 u_dut.u_store.buffer_count, u_dut.u_store.buffer_issued, u_dut.u_store.entry_valid,
                 u_dut.u_store.write_ptr, u_dut.u_store.commit_ptr, u_dut.u_store.read_ptr,
                 u_dut.u_store.read_stage1, u_dut.u_store.read_stage2, outstanding.size());
        $display("STATE response %0d tag %h port valid %0d ready %0d tag %h", u_dut.u_texel_read.response_valid,
                 u_dut.u_texel_read.response_tag, fill_rsp_valid, fill_rsp_ready, fill_rsp_tag);
        for (int b = 0; b < 4; b++) begin
          $display("STATE bank %0d set %0d pin0 %h pin1 %h", b, u_dut.u_texel_read.decision_entry.set[b],
                   u_dut.u_texel_read.data_pin[b][0], u_dut.u_texel_read.data_pin[b][1]);
        end
        return;
      end
    end
    repeat (4) @(posedge clk);
    while (sweep_busy) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    if (!cache_empty) begin
      fail("cache_empty low after the pixels left");
    end
  endtask

  task automatic set_texture(input int width, input int height, input logic [31:0] seed);
    cfg_width  = 12'(width);
    cfg_height = 12'(height);
    store_seed = seed;
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases of the design review
  // ---------------------------------------------------------------------------

  // R1: blocks A, B and C of one set in one epoch, repeated
  task automatic case_r1();
    set_texture(1024, 1024, 32'd11);
    for (int round = 0; round < 60; round++) begin
      int c;
      int d;

      c = $urandom_range(127);
      d = $urandom_range(127);
      for (int i = 0; i < 3 + round % 4; i++) begin
        for (int k = 0; k < 3; k++) begin
          stimulus.push_back(make_pixel(2 * (c + 128 * k), 2 * (d + 128 * (i % 2)), 1'b1, 32'd11));
        end
      end
      if (dve_cache_pkg::set_of(10'(c), 10'(d)) != dve_cache_pkg::set_of(10'(c + 256), 10'(d + 128))) begin
        fail("case R1 blocks fall in different sets");
      end
    end
  endtask

  // R2: two to four consecutive pixels missing on one block, and reads of
  // a set while its tag write waits
  task automatic case_r2();
    set_texture(512, 256, 32'd12);
    for (int round = 0; round < 400; round++) begin
      int u;
      int v;

      u = $urandom_range(511);
      v = $urandom_range(255);
      repeat (2 + round % 3) begin
        stimulus.push_back(make_pixel(u, v, 1'b1, 32'd12));
      end
      repeat ($urandom_range(3)) begin
        stimulus.push_back(make_pixel((u + 256) % 512, v, 1'b1, 32'd12));
      end
    end
  endtask

  // R3: a head miss followed by hits on the same and on other lines
  // Runs of pixels around one block, each reading it in another bank, so
  // that every read meets the block's tag write while it is staged
  task automatic case_keep();
    set_texture(512, 512, 32'd15);
    for (int round = 0; round < 300; round++) begin
      int bu;
      int bv;

      bu = 1 + $urandom_range(253);
      bv = 1 + $urandom_range(253);
      for (int k = 0; k < 12; k++) begin
        stimulus.push_back(make_pixel(2 * bu - 1 + 2 * (k % 2), 2 * bv - 1 + 2 * ((k / 2) % 2), 1'b1, 32'd15));
      end
    end
  endtask

  task automatic case_r3();
    set_texture(512, 512, 32'd13);
    add_region(0, 0, 16, 8, 32'd13);
    for (int round = 0; round < 300; round++) begin
      int u;
      int v;

      u = 32 + $urandom_range(479);
      v = 16 + $urandom_range(495);
      stimulus.push_back(make_pixel(u, v, 1'b1, 32'd13));
      stimulus.push_back(make_pixel(u, v, 1'b1, 32'd13));
      for (int k = 0; k < 4; k++) begin
        stimulus.push_back(make_pixel($urandom_range(15), $urandom_range(7), 1'b1, 32'd13));
      end
    end
  endtask

  // R4: the store, the fill request queue and the tag write queue filled in
  // turn. The store fills behind a miss whose request is held at the port.
  task automatic case_r4();
    set_texture(2048, 1536, 32'd14);
    out_ready_percent      = 60;
    fill_req_ready_percent = 0;
    repeat (400) begin
      stimulus.push_back(make_pixel(100, 100, 1'b1, 32'd14));
    end
    while (stall_store_full < 50 && stimulus.size() > 0) begin
      @(posedge clk);
    end
    fill_req_ready_percent = 100;
    drain(5000);

    fill_req_ready_percent = 2;
    for (int i = 0; i < 300; i++) begin
      stimulus.push_back(make_pixel(2 * $urandom_range(1023) + 1, 2 * $urandom_range(767) + 1, 1'b1, 32'd14));
    end
    drain(20000);

    fill_req_ready_percent = 100;
    for (int i = 0; i < 1500; i++) begin
      stimulus.push_back(make_pixel(2 * $urandom_range(1023) + 1, 2 * $urandom_range(767) + 1, 1'b1, 32'd14));
    end
    add_walk(1500, 90, 32'd14);
    drain(5000);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic report(input string name);
    $display("COVER %s: stalls %0d (no way %0d, store full %0d, tag queue %0d, fill queue %0d), skid %0d,",
             name, stall_cycles, stall_no_way, stall_store_full, stall_tag_room, stall_fill_room, skid_cycles);
    $display("COVER %s: stage keeps %0d, write waits after three keeps %0d, tag words checked %0d",
             name, stage_keeps, keep_limits, word_checks);
    $display("COVER %s: write waits %0d, forwarded hits %0d, replays %0d, fill collisions %0d (at the pins %0d), store drops %0d, max store %0d, sweeps %0d",
             name, write_waits, forwarded_hits, replays, collisions, macro_collisions, store_drops, max_store, sweeps);
    $display("COVER %s: elided reads %0d (with a write to the set %0d), prior-pixel hits %0d, vector turnovers %0d",
             name, elided_reads, elided_writes, prior_hits, turnovers);
    $display("COVER %s: evictions %0d (freed by the vectors %0d), largest window %0d",
             name, evictions, vector_frees, max_window);
    $display("COVER %s: pixels %0d, fills %0d, latency %0d to %0d", name, delivered, fills, min_latency, max_latency);
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      fail($sformatf("case not exercised: %s", what));
    end
  endtask

  task automatic reset_figures();
    taken = 0;
    delivered = 0;
    fills = 0;
    first_take = -1;
    first_delivery = -1;
    min_latency = 1000000;
    max_latency = 0;
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "smoke";
    end

    repeat (3) @(posedge clk);
    core_reset(4);

    case (test)
      "smoke": begin
        set_texture(64, 32, 32'd1);
        out_ready_percent = 70;
        add_walk(3000, 80, 32'd1);
        drain(3000);
      end

      "random": begin
        int sizes [6][2] = '{'{4, 4}, '{8, 12}, '{64, 64}, '{640, 480}, '{2048, 1536}, '{1920, 1080}};

        foreach (sizes[s]) begin
          core_reset(3);
          set_texture(sizes[s][0], sizes[s][1], 32'd100 + 32'(s));
          out_ready_percent      = 40 + 12 * s;
          fill_req_ready_percent = 50 + 10 * s;
          gap_percent            = 10 * (s % 3);
          add_walk(6000, 85, 32'd100 + 32'(s));
          add_random(1500, 32'd100 + 32'(s));
          drain(5000);
        end
        require(replays > 0 && collisions > 0 && skid_cycles > 0 && forwarded_hits > 0 && turnovers > 0 && evictions > 0,
                "replay, collision, skid, forwarding, vector turnover and eviction");
      end

      "frames": begin
        set_texture(320, 240, 32'd200);
        out_ready_percent = 80;
        for (int f = 0; f < 6; f++) begin
          add_frame(2500, 32'd200 + 32'(f));
        end
        drain(5000);
        require(sweeps >= 7, "six frame sweeps");
      end

      "r1": begin
        out_ready_percent = 90;
        case_r1();
        drain(5000);
        require(stall_no_way > 0, "compare stalled on a set with no free way");
      end

      "r2": begin
        out_ready_percent = 90;
        case_r2();
        drain(5000);
        require(forwarded_hits > 0 && prior_hits > 0 && write_waits + stage_keeps > 0 && elided_writes > 0,
                "hits on queued writes and on the writes of the pixel ahead, reads met by a staged tag write and writes beside an elided read");
      end

      "keep": begin
        out_ready_percent = 90;
        case_keep();
        drain(5000);
        require(stage_keeps > 0 && keep_limits > 0, "tag writes kept in the port B stage, and held reads after three keeps");
      end

      "r3": begin
        out_ready_percent = 100;
        fill_latency_min  = 2;
        fill_latency_max  = 40;
        case_r3();
        drain(5000);
        require(replays > 0 && collisions > 0, "head replays and fill collisions");
      end

      "r4": begin
        case_r4();
        require(stall_store_full > 0 && stall_fill_room > 0 && stall_tag_room > 0 && skid_cycles > 0,
                "store full, fill queue full, tag queue full and skid");
      end

      "r5": begin
        int positions [$];

        // reset in mid-traffic, then misses on the lines held before it
        set_texture(128, 64, 32'd21);
        out_ready_percent = 80;
        for (int i = 0; i < 600; i++) begin
          positions.push_back($urandom_range(127) + 128 * $urandom_range(63));
        end
        foreach (positions[i]) begin
          stimulus.push_back(make_pixel(positions[i] % 128, positions[i] / 128, 1'b1, 32'd21));
        end
        drain(5000);
        foreach (positions[i]) begin
          stimulus.push_back(make_pixel(positions[i] % 128, positions[i] / 128, 1'b1, 32'd21));
        end
        repeat (300) @(posedge clk);
        store_seed    = 32'd22;
        preload       = make_pixel(positions[0] % 128, positions[0] / 128, 1'b1, 32'd22);
        preload_valid = 1'b1;
        core_reset(2 + $urandom_range(5));
        foreach (positions[i]) begin
          stimulus.push_back(make_pixel(positions[i] % 128, positions[i] / 128, 1'b1, 32'd22));
        end
        drain(5000);
        store_seed    = 32'd23;
        preload       = make_pixel(positions[1] % 128, positions[1] / 128, 1'b1, 32'd23);
        preload_valid = 1'b1;
        core_reset(1);
        foreach (positions[i]) begin
          stimulus.push_back(make_pixel(positions[i] % 128, positions[i] / 128, 1'b1, 32'd23));
        end
        drain(5000);
        require(sweeps >= 3, "three resets with sweeps");
      end

      "line_walk": begin
        // 1920-pixel lines from a cold cache at three texel steps, held to the
        // specification's 0.92 pixel per clock on the worst line
        int steps [3] = '{8, 17, 32};

        set_texture(2048, 1536, 32'd41);
        foreach (steps[k]) begin
          real worst;

          worst = 1.0;
          for (int line = 0; line < 6; line++) begin
            int unsigned u;
            int unsigned v;
            longint      start;

            u = $urandom_range(2047) * 16;
            v = 100 + 2 * line + 40 * k;
            for (int x = 0; x < 1920; x++) begin
              stimulus.push_back(make_pixel((u / 16) % 2048, v, 1'b1, 32'd41));
              u = u + steps[k];
            end
            start = -1;
            while (stimulus.size() > 0) begin
              @(posedge clk);
              if (start < 0 && taken > 0) begin
                start = cycle;
              end
            end
            worst = (1920.0 / real'(cycle - start + 1) < worst) ? 1920.0 / real'(cycle - start + 1) : worst;
            drain(5000);
            reset_figures();
          end
          $display("FIGURE line_throughput_step_%0d_16ths %0.4f", steps[k], worst);
          if (worst < 0.92) begin
            fail($sformatf("line throughput %0.4f below 0.92 at a step of %0d/16 texel", worst, steps[k]));
          end
        end
      end

      "hit_latency": begin
        // 256 blocks in 256 different sets, then the same quads again
        set_texture(64, 64, 32'd31);
        add_region(0, 0, 31, 31, 32'd31);
        drain(5000);
        reset_figures();
        add_region(0, 0, 31, 31, 32'd31);
        add_region(0, 0, 31, 31, 32'd31);
        drain(5000);
        $display("FIGURE hit_latency_cycles %0d", min_latency);
        $display("FIGURE hit_throughput %0.4f", real'(delivered) / real'(last_delivery - first_delivery + 1));
        if (min_latency != 10) begin
          fail($sformatf("all-hit latency %0d cycles", min_latency));
        end
        if (fills != 0) begin
          fail($sformatf("%0d fills on a warm cache", fills));
        end
      end

      default: begin
        fail({"unknown test ", test});
      end
    endcase

    report(test);
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d fills still outstanding", outstanding.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS %s", test);
    end else begin
      $display("BENCH FAIL %s (%0d errors)", test, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL %s (watchdog)", test);
    $finish;
  end

endmodule
