// =============================================================================
// dve_cache_store.sv        in-flight store and record buffer
// =============================================================================

module dve_cache_store
  import dve_cache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0][11:0] cfg_width,
  input  logic [3:0][11:0] cfg_height,

  input  logic        write,
  input  logic        commit,
  input  record_t     record,
  output logic        full,

  output logic        entry_valid,
  output read_entry_t entry,
  output logic        entry_valid_next,
  output read_entry_t entry_next,
  input  logic        entry_issue,
  input  logic        entry_free,
  input  logic        entry_rewind,
  input  logic        replay_next
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // Records leave the store only once they sit in the record buffer. Reads
  // run ahead of that point and are dropped and repeated when the buffer
  // has no room, which happens only while the head replays. The slot at the
  // write pointer is written in every cycle that write is high, and commit
  // moves the pointer on.
  //
  // Both ports take their accesses from registers beside the pins. A write
  // reaches the macro one edge after it is decided. A read is decided one
  // cycle ahead, from the state after the edge, so that a record can still
  // be read at the edge after its commit. That is the edge of its last
  // write, and such a read takes the record from the write registers.
  //
  // A record committed to an empty store, with room in the record buffer,
  // is not read at all. It goes from the write registers straight into the
  // buffer at the next edge, two edges before a read could deliver it, and
  // its macro write is never read.
  logic [8:0]  write_ptr;
  logic [8:0]  commit_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  write_ptr_next;
  logic [8:0]  read_ptr_next;
  logic [8:0]  count;
  logic [8:0]  count_after_read;

  logic        read;
  logic        read_next;
  logic        direct;
  logic        direct_next;
  logic        read_stage1;
  logic        read_stage2;
  logic [8:0]  read_ptr1;
  logic        head_arrival;
  logic        head_arrival_next;
  logic        accept;
  logic        drop;

  logic [1:0]  buffer_head;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_issued;
  logic [1:0]  count_next;
  logic [1:0]  issued_next;
  logic [1:0]  issue_index_next;

  function automatic logic [1:0] wrap3(input logic [2:0] index);
    return (index >= 3'd3) ? 2'(index - 3'd3) : index[1:0];
  endfunction

  // pointer == base + 1, from the bits that the increment flips, without an
  // adder in the path
  function automatic logic is_next(input logic [8:0] pointer, input logic [8:0] base);
    logic [8:0] flip;
    flip[0] = 1'b1;
    for (int i = 1; i < 9; i++) begin
      flip[i] = flip[i-1] & base[i-1];
    end
    return (pointer ^ base) == flip;
  endfunction

  // head_arrival is high when the read that reaches the pin registers is of
  // the record at the commit pointer. It is registered from read_ptr1 and the
  // commit pointer after the edge, so that accept and drop start from a flop
  // rather than from a pointer compare.
  assign accept            = direct || (head_arrival && buffer_count != 2'd3);
  assign drop              = head_arrival && buffer_count == 2'd3;
  assign count_after_read  = count - 9'(accept);
  assign head_arrival_next = read_stage1 && (accept ? read_ptr1 == commit_ptr + 9'd1 : read_ptr1 == commit_ptr);

  // State after the edge. The texel read issues the head entry in the next
  // cycle unless it replays then.
  //
  // The hit decision frees and rewinds late. A freed entry moves the head
  // and the issued count alike, and a rewind always starts a replay, in
  // which the texel read takes no entry. The entry to issue next is
  // therefore formed from the registered pointers alone, as if there were
  // no rewind.
  //
  // entry_free, entry_rewind and replay_next from the hit decision and
  // commit from the compare all settle late in the cycle. For the same
  // reason the buffer room does not depend on entry_free, and it is formed
  // for a rewind, a replay and an issue, which the hit decision selects. The
  // read is formed for either outcome of the compare, and commit selects
  // one. These candidates are kept as nets, so that mapping does not fold
  // the late inputs back into them.
  logic [8:0]            read_ptr_kept;
  logic [8:0]            read_ptr_direct;
  logic                  kept_at_write;
  logic                  kept_at_write_next;
  logic                  store_drained;
  (* keep *) logic [1:0] direct_after_free;
  logic [2:0][1:0]       unissued_after;
  (* keep *) logic [2:0] room_after;
  logic                  read_room;
  logic                  direct_room;
  (* keep *) logic       read_if_held;
  (* keep *) logic       read_if_commit;

  always_comb begin
    write_ptr_next   = commit ? write_ptr + 9'd1 : write_ptr;
    count_next       = buffer_count + 2'(accept) - 2'(entry_free);
    issued_next      = entry_rewind ? 2'd0 : buffer_issued + 2'(entry_issue) - 2'(entry_free);
    issue_index_next = wrap3(3'(buffer_head) + 3'(buffer_issued) + 3'(entry_issue));
    entry_valid_next = 3'(buffer_issued) + 3'(entry_issue) != 3'(buffer_count) + 3'(accept);
    read_ptr_kept    = drop ? commit_ptr : read_ptr + 9'(read);
    read_ptr_direct  = write_ptr + 9'd1;

    // read_ptr_kept against write_ptr and write_ptr + 1
    if (drop) begin
      kept_at_write      = commit_ptr == write_ptr;
      kept_at_write_next = is_next(commit_ptr, write_ptr);
    end else if (read) begin
      kept_at_write      = is_next(write_ptr, read_ptr);
      kept_at_write_next = read_ptr == write_ptr;
    end else begin
      kept_at_write      = read_ptr == write_ptr;
      kept_at_write_next = is_next(read_ptr, write_ptr);
    end

    // Room for a direct record, by entry_free
    store_drained = accept ? count == 9'd1 : count == 9'd0;
    for (int free = 0; free < 2; free++) begin
      direct_after_free[free] = store_drained && 2'(buffer_count + 2'(accept) - 2'(free)) != 2'd3;
    end

    // Room for a read after a rewind, a replay or an issue
    unissued_after[2] = buffer_count + 2'(accept);
    unissued_after[1] = unissued_after[2] - buffer_issued - 2'(entry_issue);
    unissued_after[0] = unissued_after[1] - 2'(entry_valid_next);
    for (int after = 0; after < 3; after++) begin
      room_after[after] = 3'(unissued_after[after]) + 3'(read) + 3'(read_stage1) < 3'd3;
    end

    read_room      = room_after[entry_rewind ? 2 : (replay_next ? 1 : 0)];
    direct_room    = direct_after_free[entry_free];
    read_if_held   = !kept_at_write && read_room;
    read_if_commit = !kept_at_write_next && read_room && !direct_room;

    // Late selects
    direct_next   = commit && direct_room;
    read_ptr_next = direct_next ? read_ptr_direct : read_ptr_kept;
    read_next     = commit ? read_if_commit : read_if_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      commit_ptr   <= '0;
      read_ptr     <= '0;
      read         <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      head_arrival <= 1'b0;
      direct       <= 1'b0;
      count        <= '0;
      full         <= 1'b0;
    end else begin
      count        <= commit ? count_after_read + 9'd1 : count_after_read;
      write_ptr    <= write_ptr_next;
      commit_ptr   <= commit_ptr + 9'(accept);
      read_ptr     <= read_ptr_next;
      read         <= read_next;
      read_stage1  <= read;
      read_stage2  <= read_stage1;
      head_arrival <= head_arrival_next;
      direct       <= direct_next;
      full         <= commit ? count_after_read >= 9'(STORE_ADMIT - 1) : count_after_read >= 9'(STORE_ADMIT);
    end
  end

  always_ff @(posedge clk) begin
    read_ptr1 <= read_ptr;
  end

  // ---------------------------------------------------------------------------
  // Store macros
  // ---------------------------------------------------------------------------

  // Each macro has its own pin registers. The direct path and the bypass
  // take the record from a copy, so that the data registers drive the pins
  // alone.
  logic [1:0]       store_write_pin;
  logic [1:0][7:0]  store_write_address_pin;
  logic [1:0][31:0] store_data_pin;
  record_t          written_record;
  logic [1:0]       store_read_pin;
  logic [1:0][7:0]  store_read_address_pin;
  logic [31:0]      low_dout;
  logic [31:0]      high_dout;
  logic [31:0]      low_pin;
  logic [31:0]      high_pin;

  // The enables stand in separate registers, because synthesis reads equal
  // bits of one register as a sign extension and keeps only one.
  for (genvar m = 0; m < 2; m++) begin : gen_enable_pin
    logic store_write_pin_copy;
    logic store_read_pin_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_write_pin_copy <= 1'b0;
        store_read_pin_copy  <= 1'b0;
      end else begin
        store_write_pin_copy <= write;
        store_read_pin_copy  <= read_next;
      end
    end

    assign store_write_pin[m] = store_write_pin_copy;
    assign store_read_pin[m]  = store_read_pin_copy;
  end

  always_ff @(posedge clk) begin
    store_write_address_pin <= {2{write_ptr[7:0]}};
    store_read_address_pin  <= {2{read_ptr_next[7:0]}};
    store_data_pin          <= record;
    written_record          <= record;
  end

  dve_sram_2p_256x32 u_store_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (store_write_pin[0]),
    .a_addr  (store_write_address_pin[0]),
    .a_wdata (store_data_pin[0]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (store_read_pin[0]),
    .b_write (1'b0),
    .b_addr  (store_read_address_pin[0]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (low_dout)
  );

  dve_sram_2p_256x32 u_store_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (1'b0),
    .a_write (store_write_pin[1]),
    .a_addr  (store_write_address_pin[1]),
    .a_wdata (store_data_pin[1]),
    .a_wmask (32'hFFFF_FFFF),
    .a_rdata (),
    .b_read  (store_read_pin[1]),
    .b_write (1'b0),
    .b_addr  (store_read_address_pin[1]),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (high_dout)
  );

  always_ff @(posedge clk) begin
    low_pin  <= low_dout;
    high_pin <= high_dout;
  end

  // Bypass of a read that meets the write of its slot. The macro gives no
  // defined data there, so the record is taken from the write registers and
  // kept beside the pin registers until they hold the read.
  logic        written;
  logic [7:0]  written_slot;
  logic        bypass_stage1;
  logic        bypass_stage2;
  record_t     bypass_record1;
  record_t     bypass_record2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written       <= 1'b0;
      bypass_stage1 <= 1'b0;
      bypass_stage2 <= 1'b0;
    end else begin
      written       <= write;
      bypass_stage1 <= read && written && read_ptr[7:0] == written_slot;
      bypass_stage2 <= bypass_stage1;
    end
  end

  always_ff @(posedge clk) begin
    written_slot   <= write_ptr[7:0];
    bypass_record1 <= written_record;
    bypass_record2 <= bypass_record1;
  end

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------

  // The configuration changes only while the cache is empty
  logic [3:0][11:0] last_column;
  logic [3:0][11:0] last_row;

  always_ff @(posedge clk) begin
    for (int level = 0; level < 4; level++) begin
      last_column[level] <= cfg_width[level] - 12'd1;
      last_row[level]    <= cfg_height[level] - 12'd1;
    end
  end

  record_t          pin_record;
  logic [1:0]       pin_level;
  logic [3:0][19:0] pin_blocks;
  read_entry_t      new_entry;

  always_comb begin
    if (direct) begin
      pin_record = written_record;
    end else if (bypass_stage2) begin
      pin_record = bypass_record2;
    end else begin
      pin_record = {high_pin, low_pin};
    end
    pin_level               = {pin_record.level_high, pin_record.level_low};
    pin_blocks              = quad_blocks(pin_record.u0, pin_record.v0, last_column[pin_level],
                                          last_row[pin_level]);
    new_entry.way           = pin_record.way;
    new_entry.stamp         = pin_record.stamp;
    new_entry.inside_sphere = pin_record.inside_sphere;
    new_entry.u0_odd        = pin_record.u0[0];
    new_entry.v0_odd        = pin_record.v0[0];
    new_entry.fu            = pin_record.fu;
    new_entry.fv            = pin_record.fv;
    new_entry.intensity     = pin_record.intensity;
    new_entry.key           = pin_record.key;
    new_entry.flags         = pin_record.flags;
    for (int b = 0; b < 4; b++) begin
      new_entry.set[b] = set_of(pin_blocks[b][9:0], pin_blocks[b][19:10]);
    end
  end

  logic [1:0]  load_index;
  logic [1:0]  issue_index;
  logic [2:0]  entry_clk;
  read_entry_t entries [BUFFER_DEPTH];

  assign load_index  = wrap3(3'(buffer_head) + 3'(buffer_count));
  assign issue_index = wrap3(3'(buffer_head) + 3'(buffer_issued));
  assign entry_valid = buffer_issued != buffer_count;
  assign entry       = entries[issue_index];

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_entry
    dve_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && load_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    read_entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= new_entry;
    end

    assign entries[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head   <= '0;
      buffer_count  <= '0;
      buffer_issued <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(accept) - 2'(entry_free);
      if (entry_free) begin
        buffer_head <= wrap3(3'(buffer_head) + 3'd1);
      end
      if (entry_rewind) begin
        buffer_issued <= '0;
      end else begin
        buffer_issued <= buffer_issued + 2'(entry_issue) - 2'(entry_free);
      end
    end
  end

  // Head entry after the edge, from which the texel read sets up the data
  // macros' read registers one cycle ahead
  always_comb begin
    if (accept && load_index == issue_index_next) begin
      entry_next = new_entry;
    end else begin
      entry_next = entries[issue_index_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(commit && full));
      assert (!(direct && (buffer_count == 2'd3 || head_arrival)));
      assert (!(head_arrival && !read_stage2));
      assert (!(commit && !write));
      assert (!(write && read && write_ptr[7:0] == read_ptr[7:0]));

      // the registered read is the one that the pointers and the buffer
      // room ask for in this cycle
      assert (read == (read_ptr != write_ptr && 3'(2'(buffer_count - buffer_issued - 2'(entry_issue))) + 3'(read_stage1) + 3'(read_stage2) < 3'd3));
      assert (!(entry_issue && !entry_valid));
      assert (!(entry_free && buffer_issued == 2'd0));
      assert (!(entry_rewind && entry_free));
      assert (!(entry_rewind && !replay_next));
    end
  end

endmodule
