// ============================================================================
// dce_line_out.sv : Response arbitration and line response register
// ============================================================================

module dce_line_out
  import dce_pkg::*;
(
  input  logic                    clk_ctl,
  input  logic                    ctl_rst_n,
  input  logic                    test_enable,

  // Write completions from issued WRITE and FILL requests
  input  logic                    taken_line,
  input  logic [2:0]              request_op,
  input  logic [HOST_ID_BITS-1:0] request_id,
  input  logic [ENTRY_BITS-1:0]   request_entry,
  output logic                    completion_ready,

  // Oldest returned line
  input  logic                    return_valid,
  input  logic                    return_drop,
  input  logic [2:0]              return_op,
  input  logic                    return_tag_match,
  input  logic                    return_meta_valid,
  input  logic                    return_error,
  input  logic [HOST_ID_BITS-1:0] return_id,
  input  logic [ENTRY_BITS-1:0]   return_entry,
  input  logic [LINE_BITS-1:0]    return_data,
  output logic                    return_consume,

  // Merge entry completions
  input  logic                    merged_valid,
  input  logic [2:0]              merged_kind,
  input  logic [LINE_BITS-1:0]    merged_data,
  input  logic [LINE_BYTES-1:0]   merged_mask,
  input  logic [HOST_ID_BITS-1:0] merged_id,
  input  logic [ENTRY_BITS-1:0]   merged_entry,
  input  logic                    merged_error,
  output logic                    merged_grant,

  // Line response port
  output logic                    line_rsp_valid,
  input  logic                    line_rsp_ready,
  output logic [2:0]              line_rsp_kind,
  output logic [LINE_BITS-1:0]    line_rsp_data,
  output logic [LINE_BYTES-1:0]   line_rsp_be,
  output logic [HOST_ID_BITS-1:0] line_rsp_id,
  output logic [ENTRY_BITS-1:0]   line_rsp_entry,
  output logic                    line_rsp_error
);

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------
  // One push per clk_ctl cycle at most, so a request is issued only while the
  // queue has a free place at the start of the cycle. The depth covers the
  // completions that wait while lines in flight return (specification 4).
  // HOST_WRITE uses only the id and FILL_DONE only the entry, so an entry
  // holds the fill flag and one of the two.
  localparam int COMPLETION_DEPTH = 32;
  localparam int COMPLETION_BITS  = 1 + HOST_ID_BITS;
  localparam int QUEUE_INDEX_BITS = $clog2(COMPLETION_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(COMPLETION_DEPTH + 1);

  logic [COMPLETION_DEPTH-1:0][COMPLETION_BITS-1:0] queue_data;
  logic [QUEUE_INDEX_BITS-1:0]                      queue_write;
  logic [QUEUE_INDEX_BITS-1:0]                      queue_read;
  logic [QUEUE_COUNT_BITS-1:0]                      queue_count;
  logic                                             queue_push;
  logic                                             queue_pop;
  logic [COMPLETION_BITS-1:0]                       queue_head;
  logic                                             completion_fill;
  logic [HOST_ID_BITS-1:0]                          completion_id;
  logic [ENTRY_BITS-1:0]                            completion_entry;

  assign queue_push       = taken_line & ((request_op == OP_WRITE) | (request_op == OP_FILL));
  assign completion_ready = (queue_count < QUEUE_COUNT_BITS'(COMPLETION_DEPTH));

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (queue_push) begin
      queue_data[queue_write] <= (request_op == OP_FILL) ? {1'b1, HOST_ID_BITS'(request_entry)} : {1'b0, request_id};
    end
  end

  assign queue_head       = queue_data[queue_read];
  assign completion_fill  = queue_head[COMPLETION_BITS-1];
  assign completion_id    = queue_head[0 +: HOST_ID_BITS];
  assign completion_entry = queue_head[0 +: ENTRY_BITS];

  // --------------------------------------------------------------------------
  // Returned line decode
  // --------------------------------------------------------------------------
  // Merge and eviction lines land in their merge entry and need no response
  // slot, and stale lines are dropped, so those leave the buffer at once.
  logic       return_to_entry;
  logic       return_request;
  logic       return_tag_hit;
  logic [2:0] return_kind;
  logic       return_kind_error;
  logic       return_has_data;

  assign return_to_entry = (return_op == OP_MERGE) | (return_op == OP_EVICT);
  assign return_request  = return_valid & ~return_drop & ~return_to_entry;
  assign return_tag_hit  = return_tag_match & return_meta_valid;

  always_comb begin
    if (return_op == OP_READ_MISS) begin
      return_kind       = return_tag_hit ? RSP_READ_FREE : RSP_FETCH;
      return_kind_error = return_tag_hit & return_error;
      return_has_data   = return_tag_hit;
    end else begin
      return_kind       = RSP_HOST_READ;
      return_kind_error = ~return_tag_match | return_error;
      return_has_data   = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // Merge entries go first, so they drain, then returned lines, which hold a
  // read slot and up buffer space while they wait, then write completions,
  // which wait in the queue. Merge entries are few and each answers once, so
  // returned lines never wait long, and writes cannot starve reads. A
  // completion waits only while lines return, and the request queue issues in
  // order, so a full completion queue stops the reads behind the write as
  // well and the completions then drain.
  logic       response_valid;
  logic       response_free;
  logic       completion_request;
  logic       grant_return;
  logic       grant_merged;
  logic       grant_completion;
  logic       grant_any;

  assign response_free      = ~response_valid | line_rsp_ready;
  assign completion_request = (queue_count != '0);

  assign grant_merged     = response_free & merged_valid;
  assign grant_return     = response_free & ~merged_valid & return_request;
  assign grant_completion = response_free & ~merged_valid & ~return_request & completion_request;

  assign grant_any      = grant_return | grant_merged | grant_completion;
  assign merged_grant   = grant_merged;
  assign queue_pop      = grant_completion;
  assign return_consume = return_valid & (return_drop | return_to_entry | grant_return);

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  logic [2:0]              kind_next;
  logic [LINE_BITS-1:0]    data_next;
  logic [LINE_BYTES-1:0]   be_next;
  logic [HOST_ID_BITS-1:0] id_next;
  logic [ENTRY_BITS-1:0]   entry_next;
  logic                    error_next;

  always_comb begin
    if (grant_return) begin
      kind_next  = return_kind;
      be_next    = '0;
      id_next    = return_id;
      entry_next = return_entry;
      error_next = return_kind_error;
    end else if (grant_merged) begin
      kind_next  = merged_kind;
      be_next    = merged_mask;
      id_next    = merged_id;
      entry_next = merged_entry;
      error_next = merged_error;
    end else begin
      kind_next  = completion_fill ? RSP_FILL_DONE : RSP_HOST_WRITE;
      be_next    = '0;
      id_next    = completion_id;
      entry_next = completion_entry;
      error_next = 1'b0;
    end
  end

  // Completions and FETCH carry a zero line.
  assign data_next = ({LINE_BITS{grant_return & return_has_data}} & return_data)
                   | ({LINE_BITS{grant_merged}} & merged_data);

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      response_valid <= 1'b0;
    end else if (response_free) begin
      response_valid <= grant_any;
    end
  end

  logic response_clock;

  // The gate also opens in reset, so that the kind and error qualifiers
  // leave reset known.
  dce_clock_gate u_response_gate (
    .clock       (clk_ctl),
    .enable      (grant_any || !ctl_rst_n),
    .test_enable (test_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (!ctl_rst_n) begin
      line_rsp_kind  <= '0;
      line_rsp_error <= 1'b0;
    end else begin
      line_rsp_kind  <= kind_next;
      line_rsp_error <= error_next;
    end
  end

  always_ff @(posedge response_clock) begin
    line_rsp_data  <= data_next;
    line_rsp_be    <= be_next;
    line_rsp_id    <= id_next;
    line_rsp_entry <= entry_next;
  end

  assign line_rsp_valid = response_valid & ctl_rst_n;

endmodule
