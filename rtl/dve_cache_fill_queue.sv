// =============================================================================
// dve_cache_fill_queue.sv   fill request queue and port register
// =============================================================================

module dve_cache_fill_queue
  import dve_cache_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          push,
  input  fill_request_t [3:0] push_data,
  input  logic                commit,
  output logic [3:0]          room,

  output logic                fill_req_valid,
  input  logic                fill_req_ready,
  output logic [19:0]         fill_req_addr,
  output logic [1:0]          fill_req_level,
  output logic [9:0]          fill_req_tag
);

  logic                                        queue_valid;
  fill_request_t                               queue_head;
  logic [$clog2(FILL_QUEUE_DEPTH+1)-1:0]       queue_room;
  logic                                        load;

  dve_cache_queue #(
    .WIDTH ($bits(fill_request_t)),
    .DEPTH (FILL_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .commit     (commit),
    .pop        (load),
    .head_valid (queue_valid),
    .head       (queue_head),
    .room       (queue_room)
  );

  assign room = 4'(queue_room);
  assign load = queue_valid & (~fill_req_valid | fill_req_ready);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req_valid <= 1'b0;
    end else if (load) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_ready) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fill_req_addr  <= block_of(queue_head.set, queue_head.tag);
      fill_req_level <= level_of(queue_head.tag);
      fill_req_tag   <= {queue_head.stamp, queue_head.way, queue_head.set};
    end
  end

endmodule
