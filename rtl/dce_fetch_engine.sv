// ============================================================================
// dce_fetch_engine.sv : far port, fill buffer and its port schedule
// ============================================================================

module dce_fetch_engine
  import dce_pkg::*;
(
  input  logic                            clk_mem,
  input  logic                            clk_ctl,
  input  logic                            clk_far,
  input  logic                            ctl_rst_n,
  input  logic                            far_rst_n,
  input  logic                            scan_en,
  input  logic                            phase_far_early,
  input  logic [1:0]                      far_gen,
  output logic                            phase_far,

  // Far port pins
  output logic                            far_req_valid,
  input  logic                            far_req_ready,
  output logic [33:0]                     far_req_addr,
  output logic [LINE_BITS-1:0]            far_req_data,
  output logic [LINE_BYTES-1:0]           far_req_be,
  output logic [FAR_ID_BITS-1:0]          far_req_id,
  output logic                            far_req_write,
  input  logic                            far_rsp_valid,
  output logic                            far_rsp_ready,
  input  logic [LINE_BITS-1:0]            far_rsp_data,
  input  logic [FAR_ID_BITS-1:0]          far_rsp_id,
  input  logic                            far_rsp_error,

  // Pending table
  input  logic                            far_read_valid,
  input  logic [ENTRY_BITS-1:0]           far_read_entry,
  input  logic                            far_write_valid,
  input  logic [ENTRY_BITS-1:0]           far_write_entry,
  output logic                            far_exclude,
  output logic [ENTRY_BITS-1:0]           far_exclude_entry,
  output logic                            far_port_request,
  output logic [ENTRY_BITS-1:0]           far_port_entry,
  input  logic [ENTRIES-1:0]              far_waiting,
  output logic                            respond_port_want,
  input  logic                            respond_port_grant,
  input  logic [ENTRY_BITS-1:0]           respond_port_entry,
  input  logic [33:0]                     port_address,
  input  logic [HOST_ID_BITS-1:0]         port_id,
  input  logic                            port_error,
  input  logic                            port_group,
  output logic                            far_read_taken,
  output logic                            far_write_taken,
  output logic [ENTRY_BITS-1:0]           far_taken_entry,
  output logic                            far_write_done,
  output logic [ENTRY_BITS-1:0]           far_write_done_entry,
  output logic                            far_fill,
  output logic [ENTRY_BITS-1:0]           far_fill_entry,
  output logic                            far_fill_error,
  output logic                            far_lost,
  output logic                            respond_done,
  output logic [ENTRY_BITS-1:0]           respond_done_entry,

  // Eviction masks
  input  logic [1:0][3:0][LINE_BYTES-1:0] group_be,

  // Fill operations of the lookup
  input  logic                            fill_read_request,
  input  logic [ENTRY_BITS-1:0]           fill_read_entry,
  output logic                            fill_read_grant,
  output logic [LINE_BITS-1:0]            fill_data,

  // Eviction lines from the response chain
  input  logic                            evict_write,
  input  logic [ENTRY_BITS-1:0]           evict_entry,
  input  logic [LINE_BITS-1:0]            evict_data,
  output logic                            evict_write_grant,

  // Host responses of fetched lines
  output logic                            fill_response_valid,
  input  logic                            fill_response_take,
  output logic [LINE_BITS-1:0]            fill_response_data,
  output logic [HOST_ID_BITS-1:0]         fill_response_id,
  output logic                            fill_response_error
);

  // ==========================================================================
  // Phase output
  // ==========================================================================
  always_ff @(posedge clk_mem) begin
    phase_far <= phase_far_early;
  end

  // ==========================================================================
  // Position in the clk_far cycle
  // ==========================================================================
  // far_toggle flips on every clk_far edge. In the clk_ctl cycle that ends
  // on a clk_far edge, the clk_ctl copy equals it.
  logic far_toggle;
  logic far_toggle_seen;
  logic far_edge_next;

  always_ff @(posedge clk_far) begin
    if (!far_rst_n) begin
      far_toggle <= 1'b0;
    end else begin
      far_toggle <= !far_toggle;
    end
  end

  always_ff @(posedge clk_ctl) begin
    far_toggle_seen <= far_toggle;
  end

  assign far_edge_next = far_toggle_seen == far_toggle;

  // ==========================================================================
  // Generation
  // ==========================================================================
  logic [1:0] generation;

  always_ff @(posedge clk_ctl) begin
    generation <= far_gen;
  end

  assign far_lost = ctl_rst_n && generation != far_gen;

  // ==========================================================================
  // Far request choice
  // ==========================================================================
  // The pending table's work lists are sampled in the last clk_ctl cycle of a
  // clk_far cycle, with the current candidate left out, so that the shared
  // read port in the next cycle is addressed from registers. An entry that
  // becomes ready for the far port in that last cycle waits for the next
  // clk_far cycle.
  logic                  choice_valid;
  logic                  choice_write;
  logic [ENTRY_BITS-1:0] choice_entry;

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      choice_valid <= 1'b0;
      choice_write <= 1'b0;
    end else if (far_edge_next) begin
      choice_valid <= far_write_valid || far_read_valid;
      choice_write <= far_write_valid;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (far_edge_next) begin
      choice_entry <= far_write_valid ? far_write_entry : far_read_entry;
    end
  end

  // ==========================================================================
  // Far request candidate
  // ==========================================================================
  // Chosen in the first clk_ctl cycle of a clk_far cycle and held through the
  // second, so that the far request register loads it on the clk_far edge.
  // A candidate that the far request register did not take is still pending,
  // so it competes with the sampled choice under the same priority as in the
  // work lists (writes first, then the lowest entry).
  logic                  candidate_valid;
  logic                  candidate_write;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic [33:0]           candidate_address;
  logic                  candidate_group;
  logic                  candidate_fresh;
  logic                  candidate_ready;
  logic                  candidate_kept;
  logic                  candidate_first;
  logic                  candidate_taken;
  logic                  pick_valid;
  logic                  pick_write;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  request_taken;
  logic                  request_accepted;
  logic                  accepted_write;
  logic [ENTRY_BITS-1:0] accepted_entry;
  logic [1:0]            accepted_generation;
  logic                  far_write_read;

  assign candidate_taken = candidate_valid && request_taken;
  assign candidate_kept  = candidate_valid && !request_taken;
  assign candidate_first = candidate_kept &&
                           (!choice_valid || (candidate_write && !choice_write) ||
                            (candidate_write == choice_write && candidate_entry < choice_entry));

  assign pick_valid = candidate_kept || choice_valid;
  assign pick_write = candidate_first ? candidate_write : choice_write;
  assign pick_entry = candidate_first ? candidate_entry : choice_entry;

  assign far_write_read    = !far_edge_next && pick_write;
  assign far_exclude       = candidate_valid;
  assign far_exclude_entry = candidate_entry;
  assign far_port_request  = !far_edge_next && pick_valid;
  assign far_port_entry    = pick_entry;

  // A candidate counts only in the cycle after it was chosen. While the far
  // reset holds far_toggle, every edge looks like a clk_far edge, so no
  // stale candidate or fill buffer line reaches the far port after it.
  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      candidate_valid <= 1'b0;
      candidate_fresh <= 1'b0;
    end else begin
      candidate_fresh <= !far_edge_next;
      if (!far_edge_next) begin
        candidate_valid <= far_port_request;
      end
    end
  end

  assign candidate_ready = candidate_valid && candidate_fresh;

  always_ff @(posedge clk_ctl) begin
    if (far_port_request) begin
      candidate_write   <= pick_write;
      candidate_entry   <= pick_entry;
      candidate_address <= port_address;
      candidate_group   <= port_group;
    end
  end

  assign far_read_taken       = !far_edge_next && candidate_taken && !candidate_write;
  assign far_write_taken      = !far_edge_next && candidate_taken && candidate_write;
  assign far_taken_entry      = candidate_entry;
  assign far_write_done       = !far_edge_next && request_accepted && accepted_write &&
                                accepted_generation == generation;
  assign far_write_done_entry = accepted_entry;

  // ==========================================================================
  // Far request register
  // ==========================================================================
  logic                       request_valid;
  logic                       request_load;
  logic                       request_clock;
  logic [3:0][LINE_BYTES-1:0] candidate_group_be;

  assign candidate_group_be = group_be[candidate_group];

  assign request_load  = !request_valid || far_req_ready;
  assign far_req_valid = far_rst_n && request_valid;

  always_ff @(posedge clk_far) begin
    if (!far_rst_n) begin
      request_valid    <= 1'b0;
      request_taken    <= 1'b0;
      request_accepted <= 1'b0;
    end else begin
      request_accepted <= request_valid && far_req_ready;
      request_taken    <= request_load && candidate_ready;
      if (request_load) begin
        request_valid <= candidate_ready;
      end
    end
  end

  // A write offered before rst_ctl_n is still offered after it, and far
  // memory may take it once its entry belongs to a new eviction. Its id keeps
  // the old generation, so far_write_done leaves that acceptance out.
  always_ff @(posedge clk_far) begin
    accepted_write      <= far_req_write;
    accepted_entry      <= far_req_id[ENTRY_BITS-1:0];
    accepted_generation <= far_req_id[FAR_ID_BITS-1:ENTRY_BITS];
  end

  // The gate stays open during the far reset so that far_req_write clears.
  dce_clock_gate u_request_gate (
    .clock       (clk_far),
    .enable      (!far_rst_n || (request_load && candidate_ready)),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  // An eviction line's entry sits in the quarter of its line
  always_ff @(posedge request_clock) begin
    far_req_addr <= candidate_address;
    far_req_data <= fill_data;
    far_req_be   <= candidate_write ? candidate_group_be[candidate_entry[5:4]] : '0;
    far_req_id   <= {generation, candidate_entry};
  end

  always_ff @(posedge request_clock) begin
    if (!far_rst_n) begin
      far_req_write <= 1'b0;
    end else begin
      far_req_write <= candidate_write;
    end
  end

  // ==========================================================================
  // Far response register
  // ==========================================================================
  // Every response is taken. It is written to the fill buffer on the next
  // clk_far edge, a port slot that nothing else uses.
  logic                   response_valid;
  logic [LINE_BITS-1:0]   response_data;
  logic [FAR_ID_BITS-1:0] response_id;
  logic                   response_error;
  logic [ENTRY_BITS-1:0]  response_entry;
  logic                   response_write;

  assign far_rsp_ready  = far_rst_n;
  assign response_entry = response_id[ENTRY_BITS-1:0];
  assign response_write = far_edge_next && response_valid && response_id[7:6] == generation &&
                          far_waiting[response_entry];

  always_ff @(posedge clk_far) begin
    if (!far_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= far_rsp_valid;
    end
  end

  logic response_clock;

  dce_clock_gate u_response_gate (
    .clock       (clk_far),
    .enable      (far_rsp_valid),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data  <= far_rsp_data;
    response_id    <= far_rsp_id;
    response_error <= far_rsp_error;
  end

  assign far_fill       = response_write;
  assign far_fill_entry = response_entry;
  assign far_fill_error = response_error;

  // ==========================================================================
  // Host response of a fetched line
  // ==========================================================================
  logic                    respond_hold;
  logic [ENTRY_BITS-1:0]   respond_hold_entry;
  logic [HOST_ID_BITS-1:0] respond_hold_id;
  logic                    respond_hold_error;
  logic                    respond_data_ready;
  logic                    respond_read;

  assign respond_port_want   = !respond_hold;
  assign fill_response_valid = respond_hold && (respond_hold_error || respond_data_ready);
  assign fill_response_data  = respond_hold_error ? '0 : fill_data;
  assign fill_response_id    = respond_hold_id;
  assign fill_response_error = respond_hold_error;
  assign respond_done        = fill_response_valid && fill_response_take;
  assign respond_done_entry  = respond_hold_entry;

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      respond_hold       <= 1'b0;
      respond_data_ready <= 1'b0;
    end else begin
      respond_data_ready <= respond_read;
      if (!respond_hold) begin
        respond_hold <= respond_port_grant;
      end else if (respond_done) begin
        respond_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (respond_port_grant) begin
      respond_hold_entry <= respond_port_entry;
      respond_hold_id    <= port_id;
      respond_hold_error <= port_error;
    end
  end

  // ==========================================================================
  // Fill buffer port
  // ==========================================================================
  // One access per clk_ctl cycle: far responses on clk_far edges, far write
  // reads on the other edges, then eviction lines, fill operations and host
  // responses.
  logic                  port_reserved;
  logic                  buffer_enable;
  logic                  buffer_write;
  logic [ENTRY_BITS-1:0] buffer_address;
  logic [LINE_BITS-1:0]  buffer_data;

  assign port_reserved     = response_write || far_write_read;
  assign evict_write_grant = !port_reserved;
  assign fill_read_grant   = !port_reserved && !evict_write && fill_read_request;
  assign respond_read      = !port_reserved && !evict_write && !fill_read_request &&
                             respond_hold && !respond_hold_error && !respond_done;

  always_comb begin
    buffer_enable  = 1'b1;
    buffer_write   = 1'b0;
    buffer_address = respond_hold_entry;
    buffer_data    = evict_data;
    if (response_write) begin
      buffer_write   = 1'b1;
      buffer_address = response_entry;
      buffer_data    = response_data;
    end else if (far_write_read) begin
      buffer_address = pick_entry;
    end else if (evict_write) begin
      buffer_write   = 1'b1;
      buffer_address = evict_entry;
    end else if (fill_read_request) begin
      buffer_address = fill_read_entry;
    end else if (!respond_read) begin
      buffer_enable = 1'b0;
    end
  end

  dce_sram_fill u_fill_buffer (
    .clock      (clk_ctl),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_data),
    .read_data  (fill_data)
  );

endmodule
