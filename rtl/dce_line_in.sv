// ============================================================================
// dce_line_in.sv : Line request register and staging entries
// ============================================================================

module dce_line_in
  import dce_pkg::*;
(
  input  logic                    clk_ctl,
  input  logic                    ctl_rst_n,
  input  logic                    test_enable,

  // Line request port
  input  logic                    line_req_valid,
  output logic                    line_req_ready,
  input  logic [2:0]              line_req_op,
  input  logic [31:0]             line_req_addr,
  input  logic [LINE_BITS-1:0]    line_req_data,
  input  logic [LINE_BYTES-1:0]   line_req_be,
  input  logic [HOST_ID_BITS-1:0] line_req_id,
  input  logic [ENTRY_BITS-1:0]   line_req_entry,

  // Oldest request, read by the down gearbox
  output logic                    request_valid,
  output logic [2:0]              request_op,
  output logic [31:0]             request_addr,
  output logic [LINE_BITS-1:0]    request_data,
  output logic [LINE_BYTES-1:0]   request_be,
  output logic [HOST_ID_BITS-1:0] request_id,
  output logic [ENTRY_BITS-1:0]   request_entry,
  input  logic                    request_taken
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int REQUEST_BITS = 3 + 32 + LINE_BITS + LINE_BYTES + HOST_ID_BITS + ENTRY_BITS;
  localparam int INDEX_BITS   = (LINE_STAGES > 1) ? $clog2(LINE_STAGES) : 1;
  localparam int COUNT_BITS   = $clog2(LINE_STAGES + 2);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(LINE_STAGES - 1);
  localparam logic [COUNT_BITS-1:0] STAGES     = COUNT_BITS'(LINE_STAGES);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic                                     ready;
  logic                                     line_valid;
  logic [REQUEST_BITS-1:0]                  line_request;
  logic [LINE_STAGES-1:0][REQUEST_BITS-1:0] stage_request;
  logic [INDEX_BITS-1:0]                    stage_read;
  logic [INDEX_BITS-1:0]                    stage_write;
  logic [COUNT_BITS-1:0]                    stage_count;

  logic                                     from_stage;
  logic                                     stage_pop;
  logic                                     line_pop;
  logic                                     stage_room;
  logic                                     line_to_stage;
  logic                                     line_hold;
  logic                                     line_valid_next;
  logic [COUNT_BITS-1:0]                    stage_count_next;
  logic [COUNT_BITS-1:0]                    total_next;
  logic [REQUEST_BITS-1:0]                  head_request;

  // --------------------------------------------------------------------------
  // Head selection
  // --------------------------------------------------------------------------
  // The line register is read directly while the staging entries are empty,
  // so an unloaded request reaches the gearbox in the cycle it is accepted.
  assign from_stage   = (stage_count != '0);
  assign head_request = from_stage ? stage_request[stage_read] : line_request;

  assign request_valid = from_stage | line_valid;
  assign request_op    = head_request[REQUEST_BITS-1 -: 3];
  assign request_addr  = head_request[REQUEST_BITS-4 -: 32];
  assign request_data  = head_request[REQUEST_BITS-36 -: LINE_BITS];
  assign request_be    = head_request[HOST_ID_BITS+ENTRY_BITS +: LINE_BYTES];
  assign request_id    = head_request[ENTRY_BITS +: HOST_ID_BITS];
  assign request_entry = head_request[0 +: ENTRY_BITS];

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign stage_pop     = request_taken & from_stage;
  assign line_pop      = request_taken & ~from_stage;
  assign stage_room    = (stage_count < STAGES) | stage_pop;
  assign line_to_stage = line_valid & ~line_pop & stage_room;
  assign line_hold     = line_valid & ~line_pop & ~stage_room;

  assign line_valid_next  = (ready & line_req_valid) | line_hold;
  assign stage_count_next = stage_count + COUNT_BITS'(line_to_stage) - COUNT_BITS'(stage_pop);
  assign total_next       = stage_count_next + COUNT_BITS'(line_valid_next);

  // Ready is registered and leaves room for one more line whatever the
  // gearbox does in the next cycle.
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      ready       <= 1'b0;
      line_valid  <= 1'b0;
      stage_count <= '0;
      stage_read  <= '0;
      stage_write <= '0;
    end else begin
      ready       <= (total_next <= STAGES);
      line_valid  <= line_valid_next;
      stage_count <= stage_count_next;
      if (stage_pop) begin
        stage_read <= (stage_read == LAST_INDEX) ? '0 : stage_read + 1'b1;
      end
      if (line_to_stage) begin
        stage_write <= (stage_write == LAST_INDEX) ? '0 : stage_write + 1'b1;
      end
    end
  end

  assign line_req_ready = ready & ctl_rst_n;

  // --------------------------------------------------------------------------
  // Line register and staging entries
  // --------------------------------------------------------------------------
  logic                   line_load;
  logic                   line_clock;
  logic [LINE_STAGES-1:0] stage_load;
  logic [LINE_STAGES-1:0] stage_clock;

  assign line_load = ready & line_req_valid;

  dce_clock_gate u_line_gate (
    .clock       (clk_ctl),
    .enable      (line_load),
    .test_enable (test_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_request <= {line_req_op, line_req_addr, line_req_data, line_req_be, line_req_id, line_req_entry};
  end

  for (genvar stage = 0; stage < LINE_STAGES; stage++) begin : g_stage
    assign stage_load[stage] = line_to_stage & (stage_write == INDEX_BITS'(stage));

    dce_clock_gate u_stage_gate (
      .clock       (clk_ctl),
      .enable      (stage_load[stage]),
      .test_enable (test_enable),
      .gated_clock (stage_clock[stage])
    );

    logic [REQUEST_BITS-1:0] stored_request;

    always_ff @(posedge stage_clock[stage]) begin
      stored_request <= line_request;
    end

    assign stage_request[stage] = stored_request;
  end

endmodule
