// ============================================================================
// dce_host_port.sv : host request and response registers
// ============================================================================

module dce_host_port
  import dce_pkg::*;
(
  input  logic                    clk_mem,
  input  logic                    clk_ctl,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase_ctl_early,
  output logic                    phase_ctl,

  // Host request pins
  input  logic                    host_req_valid,
  output logic                    host_req_ready,
  input  logic [33:0]             host_req_addr,
  input  logic [LINE_BITS-1:0]    host_req_data,
  input  logic [LINE_BYTES-1:0]   host_req_be,
  input  logic [HOST_ID_BITS-1:0] host_req_id,
  input  logic                    host_req_write,

  // Host response pins
  output logic                    host_rsp_valid,
  input  logic                    host_rsp_ready,
  output logic [LINE_BITS-1:0]    host_rsp_data,
  output logic [HOST_ID_BITS-1:0] host_rsp_id,
  output logic                    host_rsp_write,
  output logic                    host_rsp_error,

  // Request under lookup
  output logic                    lookup_valid,
  output logic [33:0]             lookup_address,
  output logic [LINE_BITS-1:0]    lookup_data,
  output logic [LINE_BYTES-1:0]   lookup_be,
  output logic [HOST_ID_BITS-1:0] lookup_id,
  output logic                    lookup_write,
  output logic                    lookup_next_valid,
  output logic [33:0]             lookup_next_address,
  input  logic                    lookup_select,
  input  logic                    lookup_take,
  input  logic                    sweep_busy,

  // Response chain and partition 0
  input  logic                    chain_valid,
  output logic                    chain_take,
  input  logic [2:0]              chain_kind,
  input  logic [LINE_BITS-1:0]    chain_data,
  input  logic [HOST_ID_BITS-1:0] chain_id,
  input  logic [ENTRY_BITS-1:0]   chain_entry,
  input  logic                    chain_error,
  input  logic                    local_valid,
  output logic                    local_ready,
  input  logic [2:0]              local_kind,
  input  logic [LINE_BITS-1:0]    local_data,
  input  logic [HOST_ID_BITS-1:0] local_id,
  input  logic [ENTRY_BITS-1:0]   local_entry,
  input  logic                    local_error,

  // Fetched lines and fetch errors for the host
  input  logic                    fill_valid,
  output logic                    fill_take,
  input  logic [LINE_BITS-1:0]    fill_data,
  input  logic [HOST_ID_BITS-1:0] fill_id,
  input  logic                    fill_error,

  // Internal responses
  output logic                    response_event,
  output logic [2:0]              response_kind,
  output logic [ENTRY_BITS-1:0]   response_entry,
  output logic                    merge_done_push,
  input  logic                    merge_port_free,
  output logic                    evict_write,
  input  logic                    evict_write_grant,
  output logic [LINE_BITS-1:0]    evict_data
);

  // ==========================================================================
  // Phase output
  // ==========================================================================
  always_ff @(posedge clk_mem) begin
    phase_ctl <= phase_ctl_early;
  end

  // ==========================================================================
  // Request register and skid
  // ==========================================================================
  // host_req_ready comes from a register, so a request that arrives while the
  // head cannot move waits in the skid register.
  logic                    head_valid;
  logic [33:0]             head_address;
  logic [LINE_BITS-1:0]    head_data;
  logic [LINE_BYTES-1:0]   head_be;
  logic [HOST_ID_BITS-1:0] head_id;
  logic                    head_write;
  logic                    skid_valid;
  logic [33:0]             skid_address;
  logic [LINE_BITS-1:0]    skid_data;
  logic [LINE_BYTES-1:0]   skid_be;
  logic [HOST_ID_BITS-1:0] skid_id;
  logic                    skid_write;
  logic                    retained_valid;
  logic                    request_accept;
  logic                    head_pop;
  logic                    head_load;

  // The head leaves on the tracker's early select, before the stall decision
  // is known. The retained entry keeps it until lookup_take confirms it, so
  // the late take ends at retained_valid alone.
  assign host_req_ready = rst_n && !skid_valid && !sweep_busy;
  assign request_accept = host_req_valid && host_req_ready;
  assign head_pop       = lookup_select && !retained_valid;
  assign head_load      = !head_valid || head_pop;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid || request_accept;
      skid_valid <= 1'b0;
    end else if (request_accept) begin
      skid_valid <= 1'b1;
    end
  end

  logic head_clock;
  logic skid_clock;

  dce_clock_gate u_head_gate (
    .clock       (clk_ctl),
    .enable      (head_load && (skid_valid || request_accept)),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  dce_clock_gate u_skid_gate (
    .clock       (clk_ctl),
    .enable      (!head_load && request_accept),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_address <= skid_valid ? skid_address : host_req_addr;
    head_data    <= skid_valid ? skid_data : host_req_data;
    head_be      <= skid_valid ? skid_be : host_req_be;
    head_id      <= skid_valid ? skid_id : host_req_id;
    head_write   <= skid_valid ? skid_write : host_req_write;
  end

  always_ff @(posedge skid_clock) begin
    skid_address <= host_req_addr;
    skid_data    <= host_req_data;
    skid_be      <= host_req_be;
    skid_id      <= host_req_id;
    skid_write   <= host_req_write;
  end

  // ==========================================================================
  // Retained request
  // ==========================================================================
  logic [33:0]             retained_address;
  logic [LINE_BITS-1:0]    retained_data;
  logic [LINE_BYTES-1:0]   retained_be;
  logic [HOST_ID_BITS-1:0] retained_id;
  logic                    retained_write;
  logic                    retained_clock;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      retained_valid <= 1'b0;
    end else if (lookup_select) begin
      retained_valid <= !lookup_take;
    end
  end

  // The entry loads on every pop, taken or not, so that its gate enable
  // stays early.
  dce_clock_gate u_retained_gate (
    .clock       (clk_ctl),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clock (retained_clock)
  );

  always_ff @(posedge retained_clock) begin
    retained_address <= head_address;
    retained_data    <= head_data;
    retained_be      <= head_be;
    retained_id      <= head_id;
    retained_write   <= head_write;
  end

  // Next request under lookup
  // The tracker registers a lookup's address, and its memories read the set
  // at the edge that starts the lookup's cycle, so the address is formed here
  // from the terms that load the head and retained registers. The take
  // enters only at the last select.
  logic        retained_valid_next;
  logic        head_valid_next;
  logic [33:0] retained_address_next;
  logic [33:0] head_address_next;

  assign retained_valid_next   = rst_n && (lookup_select ? !lookup_take : retained_valid);
  assign retained_address_next = head_pop ? head_address : retained_address;
  assign head_valid_next       = rst_n && (head_load ? (skid_valid || request_accept) : head_valid);

  always_comb begin
    head_address_next = head_address;
    if (head_load && skid_valid) begin
      head_address_next = skid_address;
    end else if (head_load && request_accept) begin
      head_address_next = host_req_addr;
    end
  end

  assign lookup_next_valid   = retained_valid_next || head_valid_next;
  assign lookup_next_address = retained_valid_next ? retained_address_next : head_address_next;

  // Oldest request first
  // The address under lookup is a register of its own, loaded with the next
  // request's address, so that the tracker's and the pending table's
  // matches on it start from a register rather than behind the
  // retained_valid select and its fanout (R036).
  logic [33:0] current_address;

  always_ff @(posedge clk_ctl) begin
    current_address <= lookup_next_address;
  end

  assign lookup_valid   = retained_valid || head_valid;
  assign lookup_address = current_address;

  a_current_address : assert property (@(posedge clk_ctl) disable iff (!rst_n)
    lookup_valid |-> current_address == (retained_valid ? retained_address : head_address));
  assign lookup_data    = retained_valid ? retained_data : head_data;
  assign lookup_be      = retained_valid ? retained_be : head_be;
  assign lookup_id      = retained_valid ? retained_id : head_id;
  assign lookup_write   = retained_valid ? retained_write : head_write;

  // ==========================================================================
  // Last stage of the response chain
  // ==========================================================================
  // Partition 0 and the chain alternate. A response is taken only when every
  // place it goes can take it in this cycle.
  logic                    local_first;
  logic                    pick_local;
  logic                    picked_valid;
  logic [2:0]              picked_kind;
  logic                    picked_host;
  logic                    picked_accept;
  logic                    host_space;
  logic                    output_space;

  assign pick_local   = !chain_valid || (local_valid && local_first);
  assign picked_valid = pick_local ? local_valid : chain_valid;
  assign picked_kind  = pick_local ? local_kind : chain_kind;
  assign picked_host  = picked_kind == RSP_HOST_READ || picked_kind == RSP_HOST_WRITE ||
                        picked_kind == RSP_READ_FREE || picked_kind == RSP_MERGE_DONE;

  assign fill_take  = fill_valid && output_space;
  assign host_space = output_space && !fill_valid;

  always_comb begin
    picked_accept = picked_valid;
    if (picked_host && !host_space) begin
      picked_accept = 1'b0;
    end
    if (picked_kind == RSP_MERGE_DONE && !merge_port_free) begin
      picked_accept = 1'b0;
    end
    if (picked_kind == RSP_EVICT_DATA && !evict_write_grant) begin
      picked_accept = 1'b0;
    end
  end

  assign chain_take      = picked_accept && !pick_local;
  assign local_ready     = rst_n && picked_accept && pick_local;
  assign response_event  = picked_accept;
  assign response_kind   = picked_kind;
  assign response_entry  = pick_local ? local_entry : chain_entry;
  assign merge_done_push = picked_accept && picked_kind == RSP_MERGE_DONE;
  assign evict_write     = picked_accept && picked_kind == RSP_EVICT_DATA;
  assign evict_data      = pick_local ? local_data : chain_data;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      local_first <= 1'b0;
    end else if (chain_valid && local_valid && picked_accept) begin
      local_first <= !local_first;
    end
  end

  // ==========================================================================
  // Host response register and skid
  // ==========================================================================
  logic                    push_valid;
  logic [LINE_BITS-1:0]    push_data;
  logic [HOST_ID_BITS-1:0] push_id;
  logic                    push_write;
  logic                    push_error;
  logic                    output_valid;
  logic                    output_load;
  logic                    spare_valid;
  logic [LINE_BITS-1:0]    spare_data;
  logic [HOST_ID_BITS-1:0] spare_id;
  logic                    spare_write;
  logic                    spare_error;

  assign output_space = !spare_valid;
  assign output_load  = !output_valid || host_rsp_ready;

  // Response data, zero for a write completion
  logic take_local;
  logic take_chain;

  assign take_local = !fill_take && pick_local && picked_kind != RSP_HOST_WRITE;
  assign take_chain = !fill_take && !pick_local && picked_kind != RSP_HOST_WRITE;
  assign push_valid = fill_take || (picked_accept && picked_host);
  assign push_write = !fill_take && picked_kind == RSP_HOST_WRITE;
  assign push_data  = ({LINE_BITS{fill_take}} & fill_data) | ({LINE_BITS{take_local}} & local_data) |
                      ({LINE_BITS{take_chain}} & chain_data);
  assign push_id    = fill_take ? fill_id : (pick_local ? local_id : chain_id);
  assign push_error = fill_take ? fill_error : (pick_local ? local_error : chain_error);

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (output_load) begin
      output_valid <= spare_valid || push_valid;
      spare_valid  <= 1'b0;
    end else if (push_valid) begin
      spare_valid <= 1'b1;
    end
  end

  logic output_clock;
  logic spare_clock;

  // The gate stays open during reset so that the qualifiers below clear.
  dce_clock_gate u_output_gate (
    .clock       (clk_ctl),
    .enable      (!rst_n || (output_load && (spare_valid || push_valid))),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  dce_clock_gate u_spare_gate (
    .clock       (clk_ctl),
    .enable      (!output_load && push_valid),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge output_clock) begin
    host_rsp_data <= spare_valid ? spare_data : push_data;
    host_rsp_id   <= spare_valid ? spare_id : push_id;
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      host_rsp_write <= 1'b0;
      host_rsp_error <= 1'b0;
    end else begin
      host_rsp_write <= spare_valid ? spare_write : push_write;
      host_rsp_error <= spare_valid ? spare_error : push_error;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data  <= push_data;
    spare_id    <= push_id;
    spare_write <= push_write;
    spare_error <= push_error;
  end

  assign host_rsp_valid = rst_n && output_valid;

endmodule
