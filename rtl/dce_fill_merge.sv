// ============================================================================
// dce_fill_merge.sv : Merge entries for fills and evictions
// ============================================================================

module dce_fill_merge
  import dce_pkg::*;
#(
  localparam int MERGE_INDEX_BITS = (LINE_STAGES > 1) ? $clog2(LINE_STAGES) : 1
)
(
  input  logic                        clk_ctl,
  input  logic                        ctl_rst_n,
  input  logic                        test_enable,

  // Allocation by an issued MERGE or EVICT
  input  logic                        taken_line,
  input  logic [2:0]                  request_op,
  input  logic [31:0]                 request_addr,
  input  logic [LINE_BITS-1:0]        request_data,
  input  logic [LINE_BYTES-1:0]       request_be,
  input  logic [HOST_ID_BITS-1:0]     request_id,
  input  logic [ENTRY_BITS-1:0]       request_entry,
  output logic                        merge_ready,
  output logic [MERGE_INDEX_BITS-1:0] merge_index,

  // Returned DRAM line
  input  logic                        return_valid,
  input  logic                        return_drop,
  input  logic [2:0]                  return_op,
  input  logic                        return_error,
  input  logic [MERGE_INDEX_BITS-1:0] return_merge_index,
  input  logic [LINE_BITS-1:0]        return_data,

  // Merged line write-back
  output logic                        writeback_valid,
  output logic [31:0]                 writeback_addr,
  output logic [LINE_BITS-1:0]        writeback_data,
  input  logic                        taken_writeback,

  // Completion toward the response register
  output logic                        merged_valid,
  output logic [2:0]                  merged_kind,
  output logic [LINE_BITS-1:0]        merged_data,
  output logic [LINE_BYTES-1:0]       merged_mask,
  output logic [HOST_ID_BITS-1:0]     merged_id,
  output logic [ENTRY_BITS-1:0]       merged_entry,
  output logic                        merged_error,
  input  logic                        merged_grant
);

  // --------------------------------------------------------------------------
  // Entry states
  // --------------------------------------------------------------------------
  localparam logic [1:0] ENTRY_FREE      = 2'd0;
  localparam logic [1:0] ENTRY_WAIT      = 2'd1;
  localparam logic [1:0] ENTRY_WRITEBACK = 2'd2;
  localparam logic [1:0] ENTRY_RESPOND   = 2'd3;

  logic [LINE_STAGES-1:0][1:0]              entry_state;
  logic [LINE_STAGES-1:0]                   entry_evict;
  logic [LINE_STAGES-1:0][LINE_BITS-1:0]    entry_data;
  logic [LINE_STAGES-1:0][LINE_BYTES-1:0]   entry_mask;
  logic [LINE_STAGES-1:0][31:0]             entry_addr;
  logic [LINE_STAGES-1:0][HOST_ID_BITS-1:0] entry_id;
  logic [LINE_STAGES-1:0][ENTRY_BITS-1:0]   entry_entry;
  logic [LINE_STAGES-1:0]                   entry_error;

  // --------------------------------------------------------------------------
  // Entry selection
  // --------------------------------------------------------------------------
  logic                        allocate_any;
  logic                        land_any;
  logic [LINE_STAGES-1:0]      allocate;
  logic [LINE_STAGES-1:0]      land;
  logic [LINE_STAGES-1:0]      writeback_done;
  logic [LINE_STAGES-1:0]      respond_done;
  logic [MERGE_INDEX_BITS-1:0] writeback_index;
  logic [MERGE_INDEX_BITS-1:0] respond_index;

  always_comb begin
    merge_ready     = 1'b0;
    merge_index     = '0;
    writeback_valid = 1'b0;
    writeback_index = '0;
    merged_valid    = 1'b0;
    respond_index   = '0;
    for (int stage = LINE_STAGES - 1; stage >= 0; stage--) begin
      if (entry_state[stage] == ENTRY_FREE) begin
        merge_ready = 1'b1;
        merge_index = MERGE_INDEX_BITS'(stage);
      end
      if (entry_state[stage] == ENTRY_WRITEBACK) begin
        writeback_valid = 1'b1;
        writeback_index = MERGE_INDEX_BITS'(stage);
      end
      if (entry_state[stage] == ENTRY_RESPOND) begin
        merged_valid  = 1'b1;
        respond_index = MERGE_INDEX_BITS'(stage);
      end
    end
  end

  assign allocate_any = taken_line & ((request_op == OP_MERGE) | (request_op == OP_EVICT));
  assign land_any     = return_valid & ~return_drop & ((return_op == OP_MERGE) | (return_op == OP_EVICT));

  always_comb begin
    for (int stage = 0; stage < LINE_STAGES; stage++) begin
      allocate[stage]       = allocate_any & (merge_index == MERGE_INDEX_BITS'(stage));
      land[stage]           = land_any & (return_merge_index == MERGE_INDEX_BITS'(stage));
      writeback_done[stage] = taken_writeback & (writeback_index == MERGE_INDEX_BITS'(stage));
      respond_done[stage]   = merged_grant & (respond_index == MERGE_INDEX_BITS'(stage));
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // An eviction responds as soon as its line lands. A merge first writes the
  // merged line back and responds only after both beats took credits.
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      entry_state <= '0;
    end else begin
      for (int stage = 0; stage < LINE_STAGES; stage++) begin
        if (allocate[stage]) begin
          entry_state[stage] <= ENTRY_WAIT;
        end else if (land[stage]) begin
          entry_state[stage] <= entry_evict[stage] ? ENTRY_RESPOND : ENTRY_WRITEBACK;
        end else if (writeback_done[stage]) begin
          entry_state[stage] <= ENTRY_RESPOND;
        end else if (respond_done[stage]) begin
          entry_state[stage] <= ENTRY_FREE;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Byte merge
  // --------------------------------------------------------------------------
  // merged byte = DRAM byte where the mask is set, else the fill byte. An
  // eviction keeps the whole DRAM line and its mask for the response.
  logic [LINE_STAGES-1:0][LINE_BITS-1:0] landed_data;

  for (genvar stage = 0; stage < LINE_STAGES; stage++) begin : g_merge
    for (genvar byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin : g_byte
      logic take_dram;

      assign take_dram = entry_evict[stage] | entry_mask[stage][byte_index];
      assign landed_data[stage][8*byte_index +: 8] = take_dram ? return_data[8*byte_index +: 8] : entry_data[stage][8*byte_index +: 8];
    end
  end

  logic [LINE_STAGES-1:0] data_load;
  logic [LINE_STAGES-1:0] data_clock;
  logic [LINE_STAGES-1:0] header_clock;

  for (genvar stage = 0; stage < LINE_STAGES; stage++) begin : g_entry
    assign data_load[stage] = allocate[stage] | land[stage];

    dce_clock_gate u_data_gate (
      .clock       (clk_ctl),
      .enable      (data_load[stage]),
      .test_enable (test_enable),
      .gated_clock (data_clock[stage])
    );

    dce_clock_gate u_header_gate (
      .clock       (clk_ctl),
      .enable      (allocate[stage]),
      .test_enable (test_enable),
      .gated_clock (header_clock[stage])
    );

    logic [LINE_BITS-1:0]    data;
    logic                    error;
    logic                    evict;
    logic [LINE_BYTES-1:0]   mask;
    logic [31:0]             addr;
    logic [HOST_ID_BITS-1:0] id;
    logic [ENTRY_BITS-1:0]   entry;

    always_ff @(posedge data_clock[stage]) begin
      data  <= allocate[stage] ? request_data : landed_data[stage];
      error <= ~allocate[stage] & return_error;
    end

    always_ff @(posedge header_clock[stage]) begin
      evict <= (request_op == OP_EVICT);
      mask  <= request_be;
      addr  <= request_addr;
      id    <= request_id;
      entry <= request_entry;
    end

    assign entry_data[stage]  = data;
    assign entry_error[stage] = error;
    assign entry_evict[stage] = evict;
    assign entry_mask[stage]  = mask;
    assign entry_addr[stage]  = addr;
    assign entry_id[stage]    = id;
    assign entry_entry[stage] = entry;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign writeback_addr = entry_addr[writeback_index];
  assign writeback_data = entry_data[writeback_index];

  assign merged_kind  = entry_evict[respond_index] ? RSP_EVICT_DATA : RSP_MERGE_DONE;
  assign merged_data  = entry_data[respond_index];
  assign merged_mask  = entry_evict[respond_index] ? entry_mask[respond_index] : '0;
  assign merged_id    = entry_id[respond_index];
  assign merged_entry = entry_entry[respond_index];
  assign merged_error = entry_error[respond_index];

endmodule
