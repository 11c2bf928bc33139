// ============================================================================
// dce_channel_router.sv : request queue, line bus and response chain
// ============================================================================

module dce_channel_router
  import dce_pkg::*;
(
  input  logic                            clk_ctl,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Requests from the lookup
  output logic                            queue_space,
  input  logic                            request_write,
  input  logic [2:0]                      request_op,
  input  logic [1:0]                      request_channel,
  input  logic [31:0]                     request_address,
  input  logic [LINE_BYTES-1:0]           request_be,
  input  logic [HOST_ID_BITS-1:0]         request_id,
  input  logic [ENTRY_BITS-1:0]           request_entry,
  input  logic                            request_from_fill,
  input  logic [3:0]                      request_evict_lines,
  input  logic                            request_evict_group,
  input  logic [LINE_BITS-1:0]            host_data,
  input  logic [LINE_BITS-1:0]            fill_data,

  // Eviction groups
  input  logic [1:0][31:0]                group_sector,
  input  logic [1:0][3:0][LINE_BYTES-1:0] group_be,
  input  logic [1:0][3:0][ENTRY_BITS-1:0] group_entry,

  // Line request bus, east
  output logic [3:0]                      line_req_valid,
  input  logic [3:0]                      line_req_ready,
  output logic [2:0]                      line_req_op,
  output logic [31:0]                     line_req_addr,
  output logic [LINE_BITS-1:0]            line_req_data,
  output logic [LINE_BYTES-1:0]           line_req_be,
  output logic [HOST_ID_BITS-1:0]         line_req_id,
  output logic [ENTRY_BITS-1:0]           line_req_entry,

  // Responses of partitions 1 to 3
  input  logic [3:1]                      line_rsp_valid,
  output logic [3:1]                      line_rsp_ready,
  input  logic [3:1][2:0]                 line_rsp_kind,
  input  logic [3:1][LINE_BITS-1:0]       line_rsp_data,
  input  logic [3:1][HOST_ID_BITS-1:0]    line_rsp_id,
  input  logic [3:1][ENTRY_BITS-1:0]      line_rsp_entry,
  input  logic [3:1]                      line_rsp_error,

  // Response chain, west end
  output logic                            chain_valid,
  input  logic                            chain_take,
  output logic [2:0]                      chain_kind,
  output logic [LINE_BITS-1:0]            chain_data,
  output logic [HOST_ID_BITS-1:0]         chain_id,
  output logic [ENTRY_BITS-1:0]           chain_entry,
  output logic                            chain_error,

  output logic [1:0]                      queue_count
);

  // ==========================================================================
  // Request queue
  // ==========================================================================
  // One entry, written by the lookup. An entry that caused an eviction sends
  // the victim's lines first, so they read DRAM ahead of the write. The
  // entry counts as free in the cycle that it moves to the output register.
  logic                        slot_valid;
  logic [2:0]                  slot_op;
  logic [1:0]                  slot_channel;
  logic [31:0]                 slot_address;
  logic [LINE_BYTES-1:0]       slot_be;
  logic [HOST_ID_BITS-1:0]     slot_id;
  logic [ENTRY_BITS-1:0]       slot_entry;
  logic [LINE_BITS-1:0]        slot_data;
  logic [3:0]                  slot_evict;
  logic                        slot_group;
  logic                        slot_clock;

  logic                        output_valid;
  logic [1:0]                  output_channel;
  logic                        output_load;
  logic                        output_clock;
  logic                        slot_evicting;
  logic [1:0]                  evict_line;
  logic                        slot_pop;
  logic [3:0][LINE_BYTES-1:0]  evict_be;
  logic [3:0][ENTRY_BITS-1:0]  evict_entry;
  logic [31:0]                 evict_sector;

  assign slot_evicting = |slot_evict;
  assign evict_be      = group_be[slot_group];
  assign evict_entry   = group_entry[slot_group];
  assign evict_sector  = group_sector[slot_group];
  assign output_load   = !output_valid || line_req_ready[output_channel];
  assign slot_pop      = output_load && slot_valid && !slot_evicting;
  assign queue_space   = !slot_valid || slot_pop;
  assign queue_count   = 2'(slot_valid);

  always_comb begin
    evict_line = 2'd0;
    for (int line = 3; line >= 0; line--) begin
      if (slot_evict[line]) begin
        evict_line = 2'(line);
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_evict <= 4'b0000;
    end else begin
      if (request_write) begin
        slot_valid <= 1'b1;
        slot_evict <= request_evict_lines;
      end else begin
        if (slot_pop) begin
          slot_valid <= 1'b0;
        end
        if (output_load && slot_evicting) begin
          slot_evict[evict_line] <= 1'b0;
        end
      end
    end
  end

  dce_clock_gate u_slot_gate (
    .clock       (clk_ctl),
    .enable      (request_write),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_op      <= request_op;
    slot_channel <= request_channel;
    slot_address <= request_address;
    slot_be      <= request_be;
    slot_id      <= request_id;
    slot_entry   <= request_entry;
    slot_data    <= request_from_fill ? fill_data : host_data;
    slot_group   <= request_evict_group;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // Placed midway along the bus, it drives all four partitions.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= slot_valid;
    end
  end

  dce_clock_gate u_output_gate (
    .clock       (clk_ctl),
    .enable      (output_load && slot_valid),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    line_req_data <= slot_data;
    line_req_id   <= slot_id;
    if (slot_evicting) begin
      output_channel <= evict_line;
      line_req_op    <= OP_EVICT;
      line_req_addr  <= evict_sector;
      line_req_be    <= evict_be[evict_line];
      line_req_entry <= evict_entry[evict_line];
    end else begin
      output_channel <= slot_channel;
      line_req_op    <= slot_op;
      line_req_addr  <= slot_address;
      line_req_be    <= slot_be;
      line_req_entry <= slot_entry;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      line_req_valid[channel] = rst_n && output_valid && output_channel == 2'(channel);
    end
  end

  // ==========================================================================
  // Response chain
  // ==========================================================================
  // One stage beside each of partitions 2 and 1. Partition 3 drives the
  // chain input of stage 2 directly from its line response register. A
  // stage takes from the chain or from its own partition, alternating when
  // both wait.
  logic [2:1]                    upstream_valid;
  logic [2:1][2:0]               upstream_kind;
  logic [2:1][LINE_BITS-1:0]     upstream_data;
  logic [2:1][HOST_ID_BITS-1:0]  upstream_id;
  logic [2:1][ENTRY_BITS-1:0]    upstream_entry;
  logic [2:1]                    upstream_error;
  logic [2:1]                    stage_valid;
  logic [2:1][2:0]               stage_kind;
  logic [2:1][LINE_BITS-1:0]     stage_data;
  logic [2:1][HOST_ID_BITS-1:0]  stage_id;
  logic [2:1][ENTRY_BITS-1:0]    stage_entry;
  logic [2:1]                    stage_error;
  logic [2:1]                    stage_load;
  logic [2:1]                    stage_take;
  logic [2:1]                    stage_local;
  logic [2:1]                    local_first;

  assign upstream_valid[2] = line_rsp_valid[3];
  assign upstream_kind[2]  = line_rsp_kind[3];
  assign upstream_data[2]  = line_rsp_data[3];
  assign upstream_id[2]    = line_rsp_id[3];
  assign upstream_entry[2] = line_rsp_entry[3];
  assign upstream_error[2] = line_rsp_error[3];
  assign upstream_valid[1] = stage_valid[2];
  assign upstream_kind[1]  = stage_kind[2];
  assign upstream_data[1]  = stage_data[2];
  assign upstream_id[1]    = stage_id[2];
  assign upstream_entry[1] = stage_entry[2];
  assign upstream_error[1] = stage_error[2];

  assign stage_take[1]  = chain_take;
  assign stage_load[1]  = !stage_valid[1] || stage_take[1];
  assign stage_local[1] = !upstream_valid[1] || (line_rsp_valid[1] && local_first[1]);
  assign stage_take[2]  = stage_load[1] && !stage_local[1];
  assign stage_load[2]  = !stage_valid[2] || stage_take[2];
  assign stage_local[2] = !upstream_valid[2] || (line_rsp_valid[2] && local_first[2]);

  assign line_rsp_ready[1] = rst_n && stage_load[1] && stage_local[1];
  assign line_rsp_ready[2] = rst_n && stage_load[2] && stage_local[2];
  assign line_rsp_ready[3] = rst_n && stage_load[2] && !stage_local[2];

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      local_first <= 2'b00;
    end else begin
      for (int stage = 1; stage <= 2; stage++) begin
        if (stage_load[stage]) begin
          stage_valid[stage] <= stage_local[stage] ? line_rsp_valid[stage] : 1'b1;
          if (upstream_valid[stage] && line_rsp_valid[stage]) begin
            local_first[stage] <= !local_first[stage];
          end
        end
      end
    end
  end

  // Stage registers load only when a response moves in
  for (genvar stage = 1; stage <= 2; stage++) begin : g_stage
    logic                    stage_clock;
    logic [2:0]              kind_q;
    logic [LINE_BITS-1:0]    data_q;
    logic [HOST_ID_BITS-1:0] id_q;
    logic [ENTRY_BITS-1:0]   entry_q;
    logic                    error_q;

    dce_clock_gate u_gate (
      .clock       (clk_ctl),
      .enable      (stage_load[stage] && (!stage_local[stage] || line_rsp_valid[stage])),
      .test_enable (scan_en),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      kind_q  <= stage_local[stage] ? line_rsp_kind[stage]  : upstream_kind[stage];
      data_q  <= stage_local[stage] ? line_rsp_data[stage]  : upstream_data[stage];
      id_q    <= stage_local[stage] ? line_rsp_id[stage]    : upstream_id[stage];
      entry_q <= stage_local[stage] ? line_rsp_entry[stage] : upstream_entry[stage];
      error_q <= stage_local[stage] ? line_rsp_error[stage] : upstream_error[stage];
    end

    assign stage_kind[stage]  = kind_q;
    assign stage_data[stage]  = data_q;
    assign stage_id[stage]    = id_q;
    assign stage_entry[stage] = entry_q;
    assign stage_error[stage] = error_q;
  end

  assign chain_valid = stage_valid[1];
  assign chain_kind  = stage_kind[1];
  assign chain_data  = stage_data[1];
  assign chain_id    = stage_id[1];
  assign chain_entry = stage_entry[1];
  assign chain_error = stage_error[1];

endmodule
