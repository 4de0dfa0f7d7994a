// =============================================================================
// dve_cache_probe.sv        tag probe, allocation and tag sweeps
// =============================================================================

module dve_cache_probe
  import dve_cache_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0][11:0]         cfg_width,
  input  logic [3:0][11:0]         cfg_height,

  output logic                     probe_hold,
  input  logic                     in_valid,
  input  pixel_t                   in_pixel,
  output logic                     in_take,

  output logic                     store_write,
  output logic                     store_commit,
  output record_t                  store_record,
  input  logic                     store_full,

  output logic [3:0]               fill_push,
  output fill_request_t [3:0]      fill_push_data,
  output logic                     fill_commit,
  input  logic [3:0]               fill_room,

  input  logic                     retire,

  output logic                     sweep_busy,
  output logic                     reset_sweep,
  output logic                     reset_sweep_next,
  output logic [7:0]               sweep_set
);

  typedef enum logic [1:0] {
    RESET_SWEEP = 2'd0,
    RUN         = 2'd1,
    DRAIN       = 2'd2,
    FRAME_SWEEP = 2'd3
  } sweep_state_t;

  sweep_state_t      state;
  sweep_state_t      state_next;
  logic              sweeping;
  logic              sweep_next;

  assign sweeping = state == RESET_SWEEP || state == FRAME_SWEEP;

  // ---------------------------------------------------------------------------
  // Issue stage and the quad lines of its next pixel
  // ---------------------------------------------------------------------------

  // Every macro input leaves from a register beside its pin, so the tag read
  // that the macro makes at the edge that takes a pixel is decided one cycle
  // earlier. The pixel waits for that edge in the issue stage. Its quad
  // lines' sets and tags are formed in a quad stage ahead of it, from the
  // address stage's output register, so that the read decision starts from
  // registered sets. probe_hold holds the quad and issue stages with the
  // geometry stages.
  logic              quad_valid;
  pixel_t            quad_pixel;
  logic [3:0][7:0]   quad_set;
  logic [3:0][11:0]  quad_tag;
  logic              issue_valid;
  pixel_t            issue_pixel;
  logic              issue_take;
  logic [3:0][19:0]  coming_blocks;
  logic [3:0][7:0]   coming_set;
  logic [3:0][11:0]  coming_tag;
  logic              coming_valid;
  logic              coming_inside;
  logic [3:0][7:0]   probe_set;
  logic [3:0][11:0]  probe_tag;
  probe_entry_t      in_entry;
  logic [3:0][11:0]  last_column;
  logic [3:0][11:0]  last_row;

  assign in_take    = in_valid & ~probe_hold;
  assign issue_take = issue_valid & ~probe_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid  <= 1'b0;
      issue_valid <= 1'b0;
    end else if (!probe_hold) begin
      quad_valid  <= in_valid;
      issue_valid <= quad_valid;
    end
  end

  // The configuration changes only while the cache is empty
  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      last_column[level] <= cfg_width[level] - 12'd1;
      last_row[level]    <= cfg_height[level] - 12'd1;
    end
  end

  assign coming_blocks = quad_blocks(in_pixel.u0, in_pixel.v0, last_column[in_pixel.level],
                                     last_row[in_pixel.level]);

  always_ff @(posedge clk) begin
    if (!probe_hold) begin
      quad_pixel  <= in_pixel;
      issue_pixel <= quad_pixel;
      for (int b = 0; b < 4; b++) begin
        quad_set[b] <= set_of(coming_blocks[b][9:0], coming_blocks[b][19:10]);
        quad_tag[b] <= tag_of(coming_blocks[b][9:0], coming_blocks[b][19:10], in_pixel.level);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      coming_set[b] = probe_hold ? probe_set[b] : quad_set[b];
      coming_tag[b] = probe_hold ? probe_tag[b] : quad_tag[b];
    end
    coming_valid  = probe_hold ? issue_valid : quad_valid;
    coming_inside = probe_hold ? issue_pixel.inside_sphere : quad_pixel.inside_sphere;
  end

  always_ff @(posedge clk) begin
    probe_set <= coming_set;
    probe_tag <= coming_tag;
  end

  always_comb begin
    in_entry.pixel   = issue_pixel;
    in_entry.primary = primary_banks(issue_pixel.u0[0], issue_pixel.v0[0]);
    in_entry.set     = probe_set;
    in_entry.tag     = probe_tag;
  end

  // ---------------------------------------------------------------------------
  // Tag read issue
  // ---------------------------------------------------------------------------

  // Every pixel taken reads its tags at once. probe_hold is the only brake,
  // and the pixels that arrive while the compare is held wait in the front
  // queue.
  // A bank whose set equals the one it read last does not read, because its
  // held word is kept current below, so port B may write that set.
  //
  // The read is made for the pixel that will stand in the issue stage,
  // whether or not probe_hold then keeps it there, so that the stall does
  // not reach the read and write enables. A held pixel finds its sets read
  // and elides them at the edge that takes it. No read is made while a sweep
  // comes or runs.
  //
  // read_ahead is the read that the macro makes at the next edge, and
  // read_set_ahead and read_valid_ahead give the last set read as it stands
  // after that edge. last_set follows one edge later, as the set whose word
  // the bank holds.
  //
  // A read set up in this cycle reaches the macro at the same edge as the
  // write now in the port B stage. When a bank would read that set, the
  // write stays in the stage for one more cycle (stage_keep), the pins get
  // no write at that edge and the read is made. After three consecutive
  // keeps the write goes instead, and the bank makes no read and the pixel
  // is held for one cycle to read it at the next edge. Sweep writes are
  // never kept.
  logic              probe_hold_next;
  logic              read_pixel_next;
  logic [3:0]        read_next;
  logic [3:0]        elide_next;
  logic [3:0]        collide_next;
  logic              read_meets_write;
  logic              stage_keep;
  logic [1:0]        keep_count;
  logic              staged_valid;
  logic              read_blocked;
  logic              tag_b_write_stage;
  logic [7:0]        tag_b_address_stage;
  logic [3:0]        read_ahead;
  logic [3:0][7:0]   read_set_ahead;
  logic [3:0]        read_valid_ahead;
  logic [3:0][7:0]   last_set;
  logic [3:0]        tag_a_read_pin;
  logic [3:0][7:0]   tag_a_address_pin;

  assign read_pixel_next = coming_valid & coming_inside & (state_next == RUN);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      elide_next[b]   = read_valid_ahead[b] & (coming_set[b] == read_set_ahead[b]);
      collide_next[b] = tag_b_write_stage & (coming_set[b] == tag_b_address_stage);
    end
    read_meets_write = read_pixel_next & |(~elide_next & collide_next);
    stage_keep       = read_meets_write & staged_valid & (keep_count != 2'd3);
    read_blocked     = read_meets_write & ~stage_keep;
    for (int b = 0; b < 4; b++) begin
      read_next[b] = read_pixel_next & ~elide_next[b] & (~collide_next[b] | stage_keep);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_ahead <= '0;
      read_ahead       <= '0;
      tag_a_read_pin   <= '0;
      keep_count       <= '0;
    end else begin
      keep_count     <= stage_keep ? keep_count + 2'd1 : 2'd0;
      if (sweep_next) begin
        read_valid_ahead <= '0;
      end else begin
        read_valid_ahead <= read_valid_ahead | read_next;
      end
      read_ahead     <= read_next;
      tag_a_read_pin <= read_next;
    end
  end

  // The address registers load in every cycle, so that only the read
  // enables wait for the elision compare
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_next[b]) begin
        read_set_ahead[b] <= coming_set[b];
      end
    end
    tag_a_address_pin <= coming_set;
    last_set          <= read_set_ahead;
  end

  // ---------------------------------------------------------------------------
  // Tag macros, one copy per bank
  // ---------------------------------------------------------------------------

  // The port B enable and address registers stand apart for each copy, and
  // the data and mask registers for each facing pair (u_tag0 with u_tag1,
  // u_tag2 with u_tag3), one register per pin.
  logic [3:0][31:0]  tag_dout;
  tag_word_t [3:0]   tag_pin;
  logic [3:0]        tag_b_write_pin;
  logic [3:0][7:0]   tag_b_address_pin;
  tag_word_t [1:0]   tag_b_data_pin;
  logic [1:0][31:0]  tag_b_mask_pin;

  dve_sram_2p_256x32 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (tag_a_read_pin[0]),
    .a_write (1'b0),
    .a_addr  (tag_a_address_pin[0]),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (tag_dout[0]),
    .b_read  (1'b0),
    .b_write (tag_b_write_pin[0]),
    .b_addr  (tag_b_address_pin[0]),
    .b_wdata ({3'b000, tag_b_data_pin[0][1], 3'b000, tag_b_data_pin[0][0]}),
    .b_wmask (tag_b_mask_pin[0]),
    .b_rdata ()
  );

  dve_sram_2p_256x32 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (tag_a_read_pin[1]),
    .a_write (1'b0),
    .a_addr  (tag_a_address_pin[1]),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (tag_dout[1]),
    .b_read  (1'b0),
    .b_write (tag_b_write_pin[1]),
    .b_addr  (tag_b_address_pin[1]),
    .b_wdata ({3'b000, tag_b_data_pin[0][1], 3'b000, tag_b_data_pin[0][0]}),
    .b_wmask (tag_b_mask_pin[0]),
    .b_rdata ()
  );

  dve_sram_2p_256x32 u_tag2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (tag_a_read_pin[2]),
    .a_write (1'b0),
    .a_addr  (tag_a_address_pin[2]),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (tag_dout[2]),
    .b_read  (1'b0),
    .b_write (tag_b_write_pin[2]),
    .b_addr  (tag_b_address_pin[2]),
    .b_wdata ({3'b000, tag_b_data_pin[1][1], 3'b000, tag_b_data_pin[1][0]}),
    .b_wmask (tag_b_mask_pin[1]),
    .b_rdata ()
  );

  dve_sram_2p_256x32 u_tag3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (tag_a_read_pin[3]),
    .a_write (1'b0),
    .a_addr  (tag_a_address_pin[3]),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (tag_dout[3]),
    .b_read  (1'b0),
    .b_write (tag_b_write_pin[3]),
    .b_addr  (tag_b_address_pin[3]),
    .b_wdata ({3'b000, tag_b_data_pin[1][1], 3'b000, tag_b_data_pin[1][0]}),
    .b_wmask (tag_b_mask_pin[1]),
    .b_rdata ()
  );

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      tag_pin[b] <= {tag_dout[b][28:16], tag_dout[b][12:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Tag write queue and port B
  // ---------------------------------------------------------------------------

  logic [3:0]                        tag_push;
  tag_write_t [3:0]                  tag_push_data;
  logic                              tag_pop;
  logic [TAG_QUEUE_DEPTH-1:0]        tag_queue_live;
  tag_write_t [TAG_QUEUE_DEPTH-1:0]  tag_queue;
  logic                              tag_head_valid;
  tag_write_t                        tag_head;
  logic [3:0]                        tag_room;
  logic                              compare_pass;
  tag_write_t                        staged_write;
  logic [3:0]                        staged_held_set;
  logic [3:0]                        staged_fresh_tag;
  logic [2:0][3:0]                   staged_front_set;
  logic [2:0][3:0]                   staged_front_tag;
  logic                              pending_valid;
  tag_write_t                        pending_write;
  logic [3:0]                        pending_held_set;
  logic [3:0]                        pending_fresh_tag;
  logic                              issued_valid;
  tag_write_t                        issued_write;
  logic [3:0]                        issued_held_set;
  logic [3:0]                        issued_fresh_tag;

  dve_cache_tag_queue u_tag_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (tag_push),
    .push_data  (tag_push_data),
    .commit     (compare_pass),
    .pop        (tag_pop),
    .live       (tag_queue_live),
    .data       (tag_queue),
    .head_valid (tag_head_valid),
    .head       (tag_head),
    .room       (tag_room)
  );

  // The head leaves the queue into the port B stage at every edge at which
  // the stage does not keep its write, and reaches the pin registers one
  // edge later. The read issue above keeps port A off its set at the edge
  // at which the macro writes it.
  assign tag_pop = tag_head_valid & (state == RUN || state == DRAIN) & ~stage_keep;

  // Sweep writes pass through the same stage. The frame sweep's writes are
  // set up as the counter names them and reach the macro two edges later,
  // and the first read after the sweep is checked against the last one
  // like any other. The reset sweep's writes trail the counter by one more
  // edge, because the registers reset to no write.
  logic [7:0] sweep_set_next;

  assign sweep_set_next = sweeping ? sweep_set + 8'd1 : sweep_set;

  // A write word holds the same half twice, and the mask has four groups:
  // the tag field and the stamp with the three unused bits above it, of
  // each way
  logic        tag_b_write;
  logic [7:0]  tag_b_address;
  tag_half_t   tag_b_half;
  logic [3:0]  tag_b_groups;

  assign tag_b_write = reset_sweep | sweep_next | tag_pop;

  always_comb begin
    if (reset_sweep) begin
      tag_b_address = sweep_set;
      tag_b_half    = INVALID_HALF;
      tag_b_groups  = 4'b1111;
    end else if (sweep_next) begin
      tag_b_address = sweep_set_next;
      tag_b_half    = INVALID_HALF;
      tag_b_groups  = 4'b0101;
    end else begin
      tag_b_address = tag_head.set;
      tag_b_half    = tag_head.half;
      tag_b_groups  = tag_head.way ? 4'b1100 : 4'b0011;
    end
  end

  // Port B stage
  //
  // The write is decided here, and the pin registers of both pairs stand
  // in macro channels far apart. The stage gives each net to the pins a
  // cycle of its own, and the pins load it unchanged.
  tag_half_t   tag_b_half_stage;
  logic [3:0]  tag_b_groups_stage;
  logic [31:0] tag_b_mask_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_b_write_stage <= 1'b0;
    end else if (!stage_keep) begin
      tag_b_write_stage <= tag_b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_keep) begin
      tag_b_address_stage <= tag_b_address;
      tag_b_half_stage    <= tag_b_half;
      tag_b_groups_stage  <= tag_b_groups;
    end
  end

  assign tag_b_mask_stage = {{4{tag_b_groups_stage[3]}}, {12{tag_b_groups_stage[2]}},
                             {4{tag_b_groups_stage[1]}}, {12{tag_b_groups_stage[0]}}};

  // Pin registers
  //
  // The write enables stand in separate registers, because synthesis reads
  // equal bits of one register as a sign extension and keeps only one.
  for (genvar m = 0; m < 4; m++) begin : gen_tag_b_write
    logic tag_b_write_pin_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_b_write_pin_copy <= 1'b0;
      end else begin
        tag_b_write_pin_copy <= tag_b_write_stage & ~stage_keep;
      end
    end

    assign tag_b_write_pin[m] = tag_b_write_pin_copy;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      tag_b_address_pin[m] <= tag_b_address_stage;
    end
    tag_b_data_pin <= {2{tag_b_half_stage, tag_b_half_stage}};
  end

  // Each mask bit is loaded in a procedure of its own, because synthesis
  // keeps one bit of a register whose top bits are loaded alike.
  for (genvar k = 0; k < 32; k++) begin : gen_tag_b_mask
    always_ff @(posedge clk) begin
      tag_b_mask_pin[0][k] <= tag_b_mask_stage[k];
      tag_b_mask_pin[1][k] <= tag_b_mask_stage[k];
    end
  end

  // A popped write is staged while it sits in the port B stage, pending
  // while it sits in the pin registers and issued once the macro has written
  // it. Each step keeps its own copy for the forwarding below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      pending_valid <= 1'b0;
      issued_valid  <= 1'b0;
    end else begin
      staged_valid  <= tag_pop | stage_keep;
      pending_valid <= staged_valid & ~stage_keep;
      issued_valid  <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_keep) begin
      staged_write <= tag_head;
    end
    pending_write <= staged_write;
    issued_write  <= pending_write;
  end

  // ---------------------------------------------------------------------------
  // Held words
  // ---------------------------------------------------------------------------

  // current is the word of the set that each bank read last, with every
  // write popped since. It comes from the pins in the cycle after a read and
  // from the held copy otherwise. The pins lack the write that the macro
  // made at the edge that registered them and the one in the pin registers,
  // so the issued and the pending write are applied to them. The staged
  // write is applied to every word.
  logic [3:0]        read_delay;
  logic [3:0]        pin_fresh;
  tag_word_t [3:0]   held_word;
  tag_word_t [3:0]   fresh_word;
  tag_word_t [3:0]   current;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fresh_word[b] = apply_write(apply_write(tag_pin[b], issued_valid & issued_held_set[b], issued_write),
                                  pending_valid & pending_held_set[b], pending_write);
      current[b]    = apply_write(pin_fresh[b] ? fresh_word[b] : held_word[b],
                                  staged_valid & staged_held_set[b], staged_write);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      pin_fresh  <= '0;
    end else begin
      read_delay <= read_ahead;
      pin_fresh  <= read_delay;
    end
  end

  always_ff @(posedge clk) begin
    held_word <= current;
  end

  // ---------------------------------------------------------------------------
  // Front queue
  // ---------------------------------------------------------------------------

  // A pixel arrives one edge after it is taken and finds its words in
  // current during the next cycle. It is written into the three-entry front
  // queue, whose head is the lookup stage, and its words are captured at the
  // following edge. Entries never move and every entry takes the writes
  // issued each cycle, so only the head index and the count depend on the
  // same-cycle stall.
  localparam int FRONT_DEPTH = SKID_DEPTH + 1;

  logic                               arriving;
  probe_entry_t                       arrive_entry;
  probe_entry_t [FRONT_DEPTH-1:0]     front_entry;
  tag_word_t [FRONT_DEPTH-1:0][3:0]  front_words;
  tag_word_t [FRONT_DEPTH-1:0][3:0]  front_base;
  logic [FRONT_DEPTH-1:0]             front_from_pin;
  logic [1:0]                         front_head;
  logic [1:0]                         advance_head;
  logic [1:0]                         front_tail;
  logic [1:0]                         front_count;
  logic [1:0]                         front_count_next;
  logic                               lookup_valid;
  logic                               lookup_advance;
  probe_entry_t                       lookup_entry;
  tag_word_t [3:0]                    lookup_base;
  logic                               compare_valid;
  logic                               compare_load;
  logic                               stall;

  function automatic logic [1:0] wrap3(input logic [2:0] index);
    return (index >= 3'd3) ? 2'(index - 3'd3) : index[1:0];
  endfunction

  assign advance_head     = wrap3(3'(front_head) + 3'd1);
  assign front_tail       = wrap3(3'(front_head) + 3'(front_count));
  assign lookup_valid     = front_count != 2'd0;
  assign lookup_advance   = lookup_valid & compare_load;
  assign front_count_next = front_count + 2'(arriving) - 2'(lookup_advance);
  assign lookup_base      = front_base[front_head];

  // Head entry after the edge, for either outcome of the compare. The
  // stall picks one of the two as late as possible.
  //
  // The entry is selected by a plain index signal. With line coverage and
  // --x-assign unique, Verilator 5.046 formed the word offset of this wide
  // select before it evaluated a function call in the index, and returned
  // a stale entry.
  probe_entry_t  hold_entry;
  probe_entry_t  advance_entry;

  always_comb begin
    hold_entry    = (front_count == 2'd0) ? arrive_entry : front_entry[front_head];
    advance_entry = (front_count == 2'd1) ? arrive_entry : front_entry[advance_head];
  end

  always_comb begin
    for (int i = 0; i < FRONT_DEPTH; i++) begin
      for (int b = 0; b < 4; b++) begin
        front_base[i][b] = front_from_pin[i] ? current[b]
                         : apply_write(front_words[i][b], staged_valid & staged_front_set[i][b], staged_write);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving       <= 1'b0;
      front_head     <= '0;
      front_count    <= '0;
      front_from_pin <= '0;
    end else begin
      arriving    <= issue_take;
      front_count <= front_count_next;
      if (lookup_advance) begin
        front_head <= advance_head;
      end
      for (int i = 0; i < FRONT_DEPTH; i++) begin
        front_from_pin[i] <= arriving && front_tail == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      arrive_entry <= in_entry;
    end
    for (int i = 0; i < FRONT_DEPTH; i++) begin
      front_words[i] <= front_base[i];
      if (arriving && front_tail == 2'(i)) begin
        front_entry[i] <= arrive_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup: forwarding and tag match
  // ---------------------------------------------------------------------------

  // The lookup applies the newest queued write of each way on top of its
  // words. The writes that the pixel in the compare stage makes as it passes
  // are applied to a second copy of the results below.
  //
  // The head entry is a registered copy (lookup_entry), and every word
  // source is compared with its own pixel's tags
  // before the head is selected. Only single-bit results then pass the head
  // select and the queue forwarding.
  tag_half_t [3:0][1:0]              effective;
  way_view_t [3:0][1:0]              lookup_view;
  logic [3:0][1:0][3:0]              lookup_epoch;
  logic [3:0][3:0]                   lookup_set_equal;
  logic [3:0][3:0]                   lookup_tag_equal;
  logic [3:0]                        lookup_forwarded;
  logic [3:0][1:0]                   lookup_recent;
  probe_entry_t                      compare_entry;
  logic [3:0][11:0]                  fresh_tag;
  logic [3:0][1:0]                   current_equal;
  logic [FRONT_DEPTH-1:0][3:0][1:0]  front_equal;
  logic [3:0][1:0]                   base_equal;

  always_ff @(posedge clk) begin
    lookup_entry <= lookup_advance ? advance_entry : hold_entry;
    if (arriving) begin
      fresh_tag <= arrive_entry.tag;
    end
  end

  // A write is compared with the sets and tags that it will meet in the next
  // cycle at the edge that pops it, so the lookup reads registered
  // equalities. An entry written at that edge takes its words from current,
  // so the entry compares need not see the arriving pixel, and the current
  // word compares need only see it. The pending and issued steps are
  // compared again at each later edge, for the pins alone: the held word and
  // the entries' words took the write while it was staged.
  //
  // A kept write is compared again at each edge that keeps it, because a
  // read made while it is staged brings a new word to the pins without it.
  // The front entries then already hold it, so their staged compares are
  // cleared. The two compares of the staged write serve the kept and the
  // pending step alike, and stage_keep only selects.
  always_ff @(posedge clk) begin
    logic kept_held_set;
    logic kept_fresh_tag;

    for (int b = 0; b < 4; b++) begin
      kept_held_set        = staged_write.set == last_set[b];
      kept_fresh_tag       = staged_write.half.tag == arrive_entry.tag[b];
      staged_held_set[b]   <= stage_keep ? kept_held_set : tag_head.set == last_set[b];
      staged_fresh_tag[b]  <= stage_keep ? kept_fresh_tag : tag_head.half.tag == arrive_entry.tag[b];
      pending_held_set[b]  <= kept_held_set;
      pending_fresh_tag[b] <= kept_fresh_tag;
      issued_held_set[b]   <= pending_write.set == last_set[b];
      issued_fresh_tag[b]  <= pending_write.half.tag == arrive_entry.tag[b];
      for (int i = 0; i < FRONT_DEPTH; i++) begin
        staged_front_set[i][b] <= ~stage_keep & (tag_head.set == front_entry[i].set[b]);
        staged_front_tag[i][b] <= tag_head.half.tag == front_entry[i].tag[b];
      end
    end
  end

  // Word equalities by source
  always_comb begin
    logic staged_here;
    logic pending_here;
    logic issued_here;
    logic pin_equal;
    logic held_equal;
    logic fresh_equal;
    logic words_equal;

    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        issued_here         = issued_valid & issued_held_set[b] & (issued_write.way == 1'(w));
        pending_here        = pending_valid & pending_held_set[b] & (pending_write.way == 1'(w));
        staged_here         = staged_valid & staged_held_set[b] & (staged_write.way == 1'(w));
        pin_equal           = tag_pin[b][w].tag == fresh_tag[b];
        held_equal          = held_word[b][w].tag == fresh_tag[b];
        fresh_equal         = pending_here ? pending_fresh_tag[b] : issued_here ? issued_fresh_tag[b] : pin_equal;
        current_equal[b][w] = staged_here ? staged_fresh_tag[b] : pin_fresh[b] ? fresh_equal : held_equal;

        for (int i = 0; i < FRONT_DEPTH; i++) begin
          staged_here  = staged_valid & staged_front_set[i][b] & (staged_write.way == 1'(w));
          words_equal  = front_words[i][b][w].tag == front_entry[i].tag[b];
          front_equal[i][b][w] = front_from_pin[i] ? current_equal[b][w]
                               : staged_here ? staged_front_tag[i][b] : words_equal;
        end
      end
    end
    base_equal = front_equal[front_head];
  end

  // Queue forwarding
  always_comb begin
    logic [TAG_QUEUE_DEPTH-1:0] set_equal;
    logic [TAG_QUEUE_DEPTH-1:0] tag_equal;
    logic [TAG_QUEUE_DEPTH-1:0] match;
    tag_half_t                  forwarded;

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < TAG_QUEUE_DEPTH; i++) begin
        set_equal[i] = tag_queue_live[i] & (tag_queue[i].set == lookup_entry.set[b]);
        tag_equal[i] = tag_queue[i].half.tag == lookup_entry.tag[b];
      end

      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < TAG_QUEUE_DEPTH; i++) begin
          match[i] = set_equal[i] & (tag_queue[i].way == 1'(w));
        end

        forwarded = (|match) ? '0 : lookup_base[b][w];
        for (int i = 0; i < TAG_QUEUE_DEPTH; i++) begin
          forwarded = forwarded | ({$bits(tag_half_t){match[i]}} & tag_queue[i].half);
        end
        effective[b][w] = forwarded;

        lookup_view[b][w].valid  = tag_valid(effective[b][w].tag);
        lookup_view[b][w].hit    = (|match) ? |(match & tag_equal) : base_equal[b][w];
        lookup_view[b][w].recent = lookup_recent[b][w];
        lookup_view[b][w].epoch  = lookup_epoch[b][w];
        lookup_view[b][w].stamp  = effective[b][w].stamp;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_forwarded[b] = (lookup_view[b][0].hit | lookup_view[b][1].hit) & ~base_equal[b][0] & ~base_equal[b][1];
      for (int j = 0; j < 4; j++) begin
        lookup_set_equal[b][j] = lookup_entry.set[b] == compare_entry.set[j];
        lookup_tag_equal[b][j] = lookup_entry.tag[b] == compare_entry.tag[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recently-used vectors
  // ---------------------------------------------------------------------------

  // A vector holds one bit per set and way, and every pixel that uses a line
  // sets its bit in the current vector. When the compare count reaches a
  // multiple of 256, the older vector is cleared and becomes current.
  // A passing pixel's marks and clear are registered in mark_* and reach the
  // vectors one edge later, so the lookup applies the registered ones to the
  // bits it reads. It also applies the clear that the pixel in the compare
  // stage makes if it passes, and that pixel's marks go into the second copy
  // of the lookup results.
  //
  // The distinct lines of one quad differ in bu[0] and bv[0], which are set
  // bits 0 and 5, so each vector is split into four quarters by those bits,
  // and a quarter is read and marked for at most one line per pixel. Bit
  // 2 * {set[7:6], set[4:1]} + way of quarter {set[5], set[0]} belongs to a
  // set and way.
  //
  // The epoch of each way's last use is kept beside the vectors, indexed
  // and marked as they are, so that a hit writes no tag. Only bits 7:5 of
  // the sequence number are stored. Bit 8 is that of the current period if
  // the way is marked in the current vector and that of the older period
  // otherwise. A way marked in neither vector is never protected, so its
  // epoch is not needed.
  logic [1:0][3:0][127:0] recent;
  logic [3:0][127:0][2:0] last_epoch;
  logic [3:0][5:0]        recent_index;
  logic [3:0][5:0]        recent_index_next;
  logic [3:0][1:0]        recent_quarter;
  logic [3:0][1:0]        recent_quarter_next;
  logic                   mark_valid;
  logic [3:0]             mark_use;
  logic [3:0][5:0]        mark_index;
  logic [3:0]             mark_way;
  logic                   mark_vector;
  logic                   mark_turn;
  logic [2:0]             mark_epoch;
  logic [8:0]             compare_seq;
  logic [8:0]             retire_seq;
  logic [8:0]             compare_seq_next;
  logic                   turn_pending;
  logic                   turn;
  logic [3:0]             need_use;
  logic [3:0]             allocate;
  logic [3:0]             way;
  logic [3:0]             stamp;
  logic [3:0]             epoch_now;

  function automatic logic [1:0] quarter_of(input logic [7:0] set);
    return {set[5], set[0]};
  endfunction

  function automatic logic [5:0] index_of(input logic [7:0] set);
    return {set[7:6], set[4:1]};
  endfunction

  assign turn_pending = compare_valid & (compare_seq[7:0] == 8'hFF);
  assign turn         = compare_pass & (compare_seq[7:0] == 8'hFF);

  // The read selects come from registers, formed from the entry that will
  // be the head after the edge. Each quarter reads the line of the owning
  // bank that falls in it.
  function automatic logic [3:0][5:0] quarter_indices(input probe_entry_t entry);
    quarter_indices = '0;
    for (int b = 0; b < 4; b++) begin
      if (entry.primary[b]) begin
        quarter_indices[quarter_of(entry.set[b])] = index_of(entry.set[b]);
      end
    end
  endfunction

  always_comb begin
    logic [3:0][5:0] hold_index;
    logic [3:0][5:0] advance_index;

    hold_index        = quarter_indices(hold_entry);
    advance_index     = quarter_indices(advance_entry);
    recent_index_next = lookup_advance ? advance_index : hold_index;
    for (int b = 0; b < 4; b++) begin
      recent_quarter_next[b] = lookup_advance ? quarter_of(advance_entry.set[b]) : quarter_of(hold_entry.set[b]);
    end
  end

  always_ff @(posedge clk) begin
    recent_index   <= recent_index_next;
    recent_quarter <= recent_quarter_next;
  end

  // A period that the pixel in the compare stage ends leaves the older
  // vector's bit out of the recent bit. The epoch's bit 8 needs no such
  // term: with the turn, a way marked in the current vector keeps the
  // period it was used in, and any other way is no longer recent.
  always_comb begin
    logic [3:0][1:0][1:0] bits;
    logic [3:0][1:0]      after;
    logic [3:0][1:0]      marked;
    logic [3:0][1:0][2:0] low;
    logic [3:0][1:0][3:0] epoch;

    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 2; w++) begin
        marked[q][w] = mark_valid & mark_use[q] & (mark_index[q] == recent_index[q]) & (mark_way[q] == 1'(w));
        for (int v = 0; v < 2; v++) begin
          bits[q][w][v] = recent[v][q][2 * recent_index[q] + w];
          if (mark_valid && mark_vector == 1'(v)) begin
            bits[q][w][v] = bits[q][w][v] | marked[q][w];
          end else if (mark_valid && mark_turn) begin
            bits[q][w][v] = 1'b0;
          end
        end
        after[q][w] = bits[q][w][compare_seq[8]] | (bits[q][w][~compare_seq[8]] & ~turn_pending);
        low[q][w]   = marked[q][w] ? mark_epoch : last_epoch[q][2 * recent_index[q] + w];
        epoch[q][w] = {bits[q][w][compare_seq[8]] ? compare_seq[8] : ~compare_seq[8], low[q][w]};
      end
    end
    for (int b = 0; b < 4; b++) begin
      lookup_recent[b] = after[recent_quarter[b]];
      lookup_epoch[b]  = epoch[recent_quarter[b]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= compare_pass & ~sweeping;
    end
  end

  // Marks by quarter
  always_ff @(posedge clk) begin
    mark_use    <= '0;
    mark_vector <= compare_seq[8];
    mark_turn   <= compare_seq[7:0] == 8'hFF;
    mark_epoch  <= compare_seq[7:5];
    for (int b = 0; b < 4; b++) begin
      if (need_use[b]) begin
        mark_use[quarter_of(compare_entry.set[b])]   <= 1'b1;
        mark_index[quarter_of(compare_entry.set[b])] <= index_of(compare_entry.set[b]);
        mark_way[quarter_of(compare_entry.set[b])]   <= way[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      recent <= '0;
    end else if (mark_valid) begin
      for (int v = 0; v < 2; v++) begin
        if (mark_vector == 1'(v)) begin
          for (int q = 0; q < 4; q++) begin
            if (mark_use[q]) begin
              recent[v][q][2 * mark_index[q] + 32'(mark_way[q])] <= 1'b1;
            end
          end
        end else if (mark_turn) begin
          recent[v] <= '0;
        end
      end
    end
  end

  // Epoch flops have no reset, because the sweeps clear the vectors
  always_ff @(posedge clk) begin
    if (mark_valid) begin
      for (int q = 0; q < 4; q++) begin
        if (mark_use[q]) begin
          last_epoch[q][2 * mark_index[q] + 32'(mark_way[q])] <= mark_epoch;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  // The writes and marks of the pixel in the compare stage are applied to the
  // lookup results in a second copy, which the compare stage uses when that
  // pixel passed at the edge at which the next one entered.
  way_view_t [3:0][1:0]  lookup_view_prior;
  logic [3:0]            lookup_prior_hit;

  always_comb begin
    logic [3:0] wrote;
    logic [3:0] used;

    lookup_prior_hit = '0;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < 4; j++) begin
          wrote[j] = allocate[j] & lookup_set_equal[b][j] & (way[j] == 1'(w));
          used[j]  = need_use[j] & lookup_set_equal[b][j] & (way[j] == 1'(w));
        end
        lookup_view_prior[b][w] = lookup_view[b][w];
        if (|wrote) begin
          lookup_view_prior[b][w].valid = 1'b1;
          lookup_view_prior[b][w].hit   = |(wrote & lookup_tag_equal[b]);
          lookup_view_prior[b][w].stamp = |(wrote & stamp);
          lookup_prior_hit[b]           = lookup_prior_hit[b] | lookup_view_prior[b][w].hit;
        end
        if (|used) begin
          lookup_view_prior[b][w].recent = 1'b1;
          lookup_view_prior[b][w].epoch  = epoch_now;
        end
      end
    end
  end

  way_view_t [3:0][1:0]  compare_view;
  logic [3:0]            compare_prior_hit;
  logic [3:0]            compare_forwarded;
  logic                  compare_clk;

  assign compare_load = ~compare_valid | ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (compare_load) begin
      compare_valid <= lookup_valid;
    end
  end

  // The stage is loaded through a clock gate to keep the stall off the
  // enables of some 300 flip-flops
  dve_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // The copy is chosen at the loading edge by the pass of the pixel ahead,
  // so the compare stage starts from one registered view
  always_ff @(posedge compare_clk) begin
    compare_entry     <= lookup_entry;
    compare_view      <= compare_pass ? lookup_view_prior : lookup_view;
    compare_prior_hit <= compare_pass ? lookup_prior_hit : 4'd0;
    compare_forwarded <= lookup_forwarded;
  end

  way_view_t [3:0][1:0]  view;
  logic [3:0]            prior_hit;

  assign view      = compare_view;
  assign prior_hit = compare_prior_hit;

  // ---------------------------------------------------------------------------
  // Allocation and stall
  // ---------------------------------------------------------------------------

  logic [15:0]       window;
  logic [3:0]        hit;
  logic [3:0]        no_way;
  logic              pixel_inside;

  assign epoch_now    = compare_seq[8:5];
  assign pixel_inside = compare_entry.pixel.inside_sphere;

  always_comb begin
    logic [1:0] hit_way;
    logic [1:0] free;
    logic       victim;
    way_view_t  way0;
    way_view_t  way1;

    for (int b = 0; b < 4; b++) begin
      way0       = view[b][0];
      way1       = view[b][1];
      hit_way[0] = way0.hit;
      hit_way[1] = way1.hit;
      free[0]    = way_free(way0, window);
      free[1]    = way_free(way1, window);
      victim     = choose_victim(way0, way1, window, epoch_now);
      hit[b]     = |hit_way;
      way[b]     = hit[b] ? hit_way[1] : victim;
      no_way[b]  = ~hit[b] & ~free[0] & ~free[1];

      if (hit[b]) begin
        stamp[b] = hit_way[1] ? way1.stamp : way0.stamp;
      end else begin
        stamp[b] = victim ? ~way1.stamp : ~way0.stamp;
      end
    end
  end

  // An empty compare stage holds the last arrived entry beside the words of
  // an empty front-queue slot, which no tag read has defined. Its uses are
  // cleared, so the queues' slot write enables never follow those words.
  // Only an allocation writes a tag and requests a fill.
  assign need_use = {4{compare_valid & pixel_inside}} & compare_entry.primary;
  assign allocate = need_use & ~hit;

  // Room is tested against thresholds formed from the registered counts
  function automatic logic short_of_room(input logic [3:0] need, input logic [3:0] room);
    logic [3:0] at_least;

    at_least[0] = |need;
    at_least[1] = (need[0] & need[1]) | (need[0] & need[2]) | (need[0] & need[3])
                | (need[1] & need[2]) | (need[1] & need[3]) | (need[2] & need[3]);
    at_least[2] = (need[0] & need[1] & need[2]) | (need[0] & need[1] & need[3])
                | (need[0] & need[2] & need[3]) | (need[1] & need[2] & need[3]);
    at_least[3] = &need;
    return (at_least[0] & room < 4'd1) | (at_least[1] & room < 4'd2)
         | (at_least[2] & room < 4'd3) | (at_least[3] & room < 4'd4);
  endfunction

  assign stall = compare_valid & (store_full
                                | |(need_use & no_way)
                                | short_of_room(allocate, tag_room)
                                | short_of_room(allocate, fill_room));

  assign compare_pass = compare_valid & ~stall;

  // ---------------------------------------------------------------------------
  // Results of a pixel that passes the compare
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tag_push[b]                 = allocate[b];
      tag_push_data[b].set        = compare_entry.set[b];
      tag_push_data[b].way        = way[b];
      tag_push_data[b].half.stamp = stamp[b];
      tag_push_data[b].half.tag   = compare_entry.tag[b];
      fill_push[b]                = allocate[b];
      fill_push_data[b].set       = compare_entry.set[b];
      fill_push_data[b].tag       = compare_entry.tag[b];
      fill_push_data[b].way       = way[b];
      fill_push_data[b].stamp     = stamp[b];
    end
  end

  assign fill_commit = compare_pass;

  // The record is written at the write pointer in every cycle in which the
  // compare stage holds a pixel, and the pointer moves only when it passes.
  always_comb begin
    store_write                = compare_valid;
    store_commit               = compare_pass;
    store_record.u0            = compare_entry.pixel.u0;
    store_record.v0            = compare_entry.pixel.v0;
    store_record.fu            = compare_entry.pixel.fu;
    store_record.fv            = compare_entry.pixel.fv;
    store_record.inside_sphere = pixel_inside;
    store_record.intensity     = compare_entry.pixel.intensity;
    store_record.key           = compare_entry.pixel.key;
    store_record.flags         = compare_entry.pixel.flags;
    store_record.way           = way & {4{pixel_inside}};
    store_record.stamp         = stamp & {4{pixel_inside}};
    store_record.level_low     = compare_entry.pixel.level[0];
    store_record.level_high    = compare_entry.pixel.level[1];
  end

  // ---------------------------------------------------------------------------
  // Sequence numbers for the epoch window
  // ---------------------------------------------------------------------------

  // The window is registered. It counts the retirements one cycle late,
  // which only widens it, but it always holds the pixel that has just passed.
  // Both counts restart at a frame sweep, when the window is empty.
  //
  // retire comes from the hit decision at the far end of the block. It is
  // registered here first, and retire_seq adds the registered bit back, so
  // the window is the same as with an unregistered retire.
  logic [15:0] window_pass;
  logic [15:0] window_hold;
  logic        retired;
  logic [8:0]  retire_count;

  assign compare_seq_next = compare_seq + 9'd1;
  assign retire_seq       = retire_count + 9'(retired);
  assign window_pass      = epoch_window(compare_seq_next, retire_seq);
  assign window_hold      = epoch_window(compare_seq, retire_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else begin
      retired <= retire;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_seq  <= '0;
      retire_count <= '0;
      window       <= '0;
    end else if (sweeping) begin
      compare_seq  <= '0;
      retire_count <= '0;
      window       <= '0;
    end else begin
      compare_seq  <= compare_pass ? compare_seq_next : compare_seq;
      retire_count <= retire_seq;
      window       <= compare_pass ? window_pass : window_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweeps and probe hold
  // ---------------------------------------------------------------------------

  logic front_empty;
  logic sweep_last;
  logic drain_done;

  assign front_empty = ~arriving & ~lookup_valid & ~compare_valid;
  assign sweep_last  = sweep_set == 8'hFF;
  assign drain_done  = front_empty && window == 16'd0 && !tag_head_valid;

  always_comb begin
    state_next = state;
    case (state)
      RESET_SWEEP: begin
        if (sweep_last) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (issue_take && issue_pixel.flags[FLAG_EOF]) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = FRAME_SWEEP;
        end
      end
      FRAME_SWEEP: begin
        if (sweep_last) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = RESET_SWEEP;
      end
    endcase
  end

  // A sweep never starts from the pixel taken in the same cycle, so the
  // sweep flags are formed without issue_take.
  assign reset_sweep      = state == RESET_SWEEP;
  assign reset_sweep_next = reset_sweep && !sweep_last;
  assign sweep_next       = (sweeping && !sweep_last) || (state == DRAIN && drain_done);

  assign probe_hold_next = stall | read_blocked | (front_count_next > 2'd1) | (state_next != RUN);

  // The hold follows a stall one edge late. The two pixels taken meanwhile
  // wait in the front queue, which must hold at most the lookup pixel before
  // the next one is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= RESET_SWEEP;
      sweep_set  <= '0;
      sweep_busy <= 1'b1;
      probe_hold <= 1'b1;
    end else begin
      state      <= state_next;
      sweep_busy <= sweep_next;
      probe_hold <= probe_hold_next;
      if (sweeping) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a pixel always finds a place
      assert (!(arriving && front_count == 2'(FRONT_DEPTH) && !lookup_advance));

      // port B never writes a set that port A reads at the same edge, and
      // the four copies receive the same accesses
      for (int b = 0; b < 4; b++) begin
        assert (!(tag_b_write_pin[b] && tag_a_read_pin[b] && tag_b_address_pin[b] == tag_a_address_pin[b]));
        assert (tag_b_write_pin[b] == tag_b_write_pin[0] && tag_b_address_pin[b] == tag_b_address_pin[0]);
        assert (tag_a_read_pin[b] == read_ahead[b]);
        assert (!tag_a_read_pin[b] || tag_a_address_pin[b] == read_set_ahead[b]);
      end

      // the registered sets and tags are those of the pixel in the issue
      // stage, and a bank that elides its read holds the word of its set
      if (issue_valid) begin
        logic [3:0][19:0] blocks;

        blocks = quad_blocks(issue_pixel.u0, issue_pixel.v0, last_column[issue_pixel.level],
                             last_row[issue_pixel.level]);
        for (int b = 0; b < 4; b++) begin
          assert (probe_set[b] == set_of(blocks[b][9:0], blocks[b][19:10]));
          assert (probe_tag[b] == tag_of(blocks[b][9:0], blocks[b][19:10], issue_pixel.level));
        end
      end
      for (int b = 0; b < 4; b++) begin
        assert (!read_ahead[b] || (issue_valid && issue_pixel.inside_sphere));
        if (issue_take && issue_pixel.inside_sphere && !read_ahead[b]) begin
          assert (last_set[b] == probe_set[b]);
        end
      end

      // the window stays within the cover of the vectors
      if (compare_pass) begin
        assert (9'(compare_seq - retire_seq) <= 9'd256);
      end

      // a way is never evicted while the window protects it, and a block
      // never sits in both ways
      for (int b = 0; b < 4; b++) begin
        if (compare_pass && need_use[b]) begin
          assert (hit[b] || way_free(way[b] ? view[b][1] : view[b][0], window));
          assert (!(view[b][0].hit && view[b][1].hit));
        end
      end

      // a pixel that hits every line it owns writes no tag and is held only
      // by a full store
      if (compare_valid && !(|allocate)) begin
        assert (!stall || store_full);
      end
      for (int b = 0; b < 4; b++) begin
        assert (!tag_push[b] || !hit[b]);
      end

      // no pixel is probed during a sweep
      if (sweeping) begin
        assert (front_empty && !issue_take);
      end
    end
  end

endmodule
