// ============================================================================
// fatimar_dce.sv : Fatimar-DCE top level
// ============================================================================

module fatimar_dce
  import dce_pkg::*;
(
  // Clocks and resets
  input  logic                    clk_mem,
  input  logic                    clk_ring,
  input  logic                    rst_mem_n,
  input  logic                    rst_ctl_n,
  input  logic                    rst_far_n,
  input  logic                    rst_ring_n,

  // Host request
  input  logic                    host_req_valid,
  output logic                    host_req_ready,
  input  logic [33:0]             host_req_addr,
  input  logic [LINE_BITS-1:0]    host_req_data,
  input  logic [LINE_BYTES-1:0]   host_req_be,
  input  logic [HOST_ID_BITS-1:0] host_req_id,
  input  logic                    host_req_write,

  // Host response
  output logic                    host_rsp_valid,
  input  logic                    host_rsp_ready,
  output logic [LINE_BITS-1:0]    host_rsp_data,
  output logic [HOST_ID_BITS-1:0] host_rsp_id,
  output logic                    host_rsp_write,
  output logic                    host_rsp_error,

  // Far memory request
  output logic                    far_req_valid,
  input  logic                    far_req_ready,
  output logic [33:0]             far_req_addr,
  output logic [LINE_BITS-1:0]    far_req_data,
  output logic [LINE_BYTES-1:0]   far_req_be,
  output logic [FAR_ID_BITS-1:0]  far_req_id,
  output logic                    far_req_write,

  // Far memory response
  input  logic                    far_rsp_valid,
  output logic                    far_rsp_ready,
  input  logic [LINE_BITS-1:0]    far_rsp_data,
  input  logic [FAR_ID_BITS-1:0]  far_rsp_id,
  input  logic                    far_rsp_error,

  // Controller link 0
  output logic                    mc0_dn_valid,
  output logic [BEAT_BITS-1:0]    mc0_dn_beat,
  output logic [BEAT_BYTES-1:0]   mc0_dn_mask,
  input  logic                    mc0_dn_credit,
  input  logic                    mc0_up_valid,
  input  logic [BEAT_BITS-1:0]    mc0_up_beat,
  output logic                    mc0_up_credit,

  // Controller link 1
  output logic                    mc1_dn_valid,
  output logic [BEAT_BITS-1:0]    mc1_dn_beat,
  output logic [BEAT_BYTES-1:0]   mc1_dn_mask,
  input  logic                    mc1_dn_credit,
  input  logic                    mc1_up_valid,
  input  logic [BEAT_BITS-1:0]    mc1_up_beat,
  output logic                    mc1_up_credit,

  // Controller link 2
  output logic                    mc2_dn_valid,
  output logic [BEAT_BITS-1:0]    mc2_dn_beat,
  output logic [BEAT_BYTES-1:0]   mc2_dn_mask,
  input  logic                    mc2_dn_credit,
  input  logic                    mc2_up_valid,
  input  logic [BEAT_BITS-1:0]    mc2_up_beat,
  output logic                    mc2_up_credit,

  // Controller link 3
  output logic                    mc3_dn_valid,
  output logic [BEAT_BITS-1:0]    mc3_dn_beat,
  output logic [BEAT_BYTES-1:0]   mc3_dn_mask,
  input  logic                    mc3_dn_credit,
  input  logic                    mc3_up_valid,
  input  logic [BEAT_BITS-1:0]    mc3_up_beat,
  output logic                    mc3_up_credit,

  // Register ring
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,

  // Clock phases for the host and far ports
  output logic                    phase_ctl,
  output logic                    phase_far,

  // Scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [24:0]             scan_in,
  output logic [24:0]             scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       clk_ctl;
  logic       clk_far;
  logic       mem_rst_n;
  logic       ctl_rst_n;
  logic       far_rst_n;
  logic       ring_rst_n;
  logic       mem_phase;
  logic       phase_ctl_early;
  logic       phase_far_early;
  logic       mem_phase_ctl;
  logic [1:0] far_gen;

  dce_clock_reset u_clock_reset (
    .clk_mem         (clk_mem),
    .clk_ring        (clk_ring),
    .rst_mem_n       (rst_mem_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_far_n       (rst_far_n),
    .rst_ring_n      (rst_ring_n),
    .scan_mode       (scan_mode),
    .clk_ctl         (clk_ctl),
    .clk_far         (clk_far),
    .mem_rst_n       (mem_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .far_rst_n       (far_rst_n),
    .ring_rst_n      (ring_rst_n),
    .mem_phase       (mem_phase),
    .phase_ctl_early (phase_ctl_early),
    .phase_far_early (phase_far_early),
    .mem_phase_ctl   (mem_phase_ctl),
    .far_gen         (far_gen)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================
  // Host port
  logic                             lookup_valid;
  logic [33:0]                      lookup_address;
  logic [LINE_BITS-1:0]             lookup_data;
  logic [LINE_BYTES-1:0]            lookup_be;
  logic [HOST_ID_BITS-1:0]          lookup_id;
  logic                             lookup_write;
  logic                             lookup_next_valid;
  logic [33:0]                      lookup_next_address;
  logic                             lookup_select;
  logic                             head_take;
  logic                             sweep_busy;
  logic                             response_event;
  logic [2:0]                       response_kind;
  logic [ENTRY_BITS-1:0]            response_entry;
  logic                             merge_done_push;
  logic                             evict_write;
  logic                             evict_write_grant;
  logic [LINE_BITS-1:0]             evict_data;

  // Response chain
  logic                             chain_valid;
  logic                             chain_take;
  logic [2:0]                       chain_kind;
  logic [LINE_BITS-1:0]             chain_data;
  logic [HOST_ID_BITS-1:0]          chain_id;
  logic [ENTRY_BITS-1:0]            chain_entry;
  logic                             chain_error;

  // Pending table
  logic                             match_hit;
  logic [11:0]                      match_location;
  logic [3:0]                       quarter_free;
  logic [3:0][ENTRY_BITS-1:0]       quarter_index;
  logic                             any_free;
  logic [ENTRY_BITS-1:0]            any_index;
  logic                             alloc_read;
  logic                             alloc_merge;
  logic [33:0]                      alloc_address;
  logic [HOST_ID_BITS-1:0]          alloc_id;
  logic [ENTRY_BITS-1:0]            alloc_entry;
  logic [3:0]                       alloc_evict;
  logic [3:0][ENTRY_BITS-1:0]       alloc_evict_entry;
  logic                             alloc_evict_group;
  logic                             lookup_done;
  logic [ENTRY_BITS-1:0]            lookup_done_entry;
  logic                             lookup_free;
  logic [ENTRY_BITS-1:0]            lookup_free_entry;
  logic                             fill_port_want;
  logic                             fill_port_grant;
  logic [ENTRY_BITS-1:0]            fill_port_entry;
  logic                             respond_port_want;
  logic                             respond_port_grant;
  logic                             far_port_request;
  logic                             merge_port_free;
  logic [33:0]                      port_address;
  logic [HOST_ID_BITS-1:0]          port_id;
  logic                             port_merge;
  logic                             port_error;
  logic                             port_group;
  logic                             far_read_valid;
  logic [ENTRY_BITS-1:0]            far_read_entry;
  logic                             far_write_valid;
  logic [ENTRY_BITS-1:0]            far_write_entry;
  logic [ENTRIES-1:0]               far_waiting;
  logic                             far_exclude;
  logic [ENTRY_BITS-1:0]            far_exclude_entry;
  logic [ENTRY_BITS-1:0]            far_port_entry;
  logic [ENTRY_BITS-1:0]            respond_port_entry;
  logic [6:0]                       occupancy;

  // Fetch engine
  logic                             far_read_taken;
  logic                             far_write_taken;
  logic [ENTRY_BITS-1:0]            far_taken_entry;
  logic                             far_write_done;
  logic [ENTRY_BITS-1:0]            far_write_done_entry;
  logic                             far_fill;
  logic [ENTRY_BITS-1:0]            far_fill_entry;
  logic                             far_fill_error;
  logic                             far_lost;
  logic                             respond_done;
  logic [ENTRY_BITS-1:0]            respond_done_entry;
  logic                             fill_read_request;
  logic [ENTRY_BITS-1:0]            fill_read_entry;
  logic                             fill_read_grant;
  logic [LINE_BITS-1:0]             fill_data;
  logic                             fill_response_valid;
  logic                             fill_response_take;
  logic [LINE_BITS-1:0]             fill_response_data;
  logic [HOST_ID_BITS-1:0]          fill_response_id;
  logic                             fill_response_error;

  // Request queue and eviction groups
  logic                             queue_space;
  logic [1:0]                       queue_count;
  logic                             request_write;
  logic [2:0]                       request_op;
  logic [1:0]                       request_channel;
  logic [31:0]                      request_address;
  logic [LINE_BYTES-1:0]            request_be;
  logic [HOST_ID_BITS-1:0]          request_id;
  logic [ENTRY_BITS-1:0]            request_entry;
  logic                             request_from_fill;
  logic [3:0]                       request_evict_lines;
  logic                             request_evict_group;
  logic [1:0][31:0]                 group_sector;
  logic [1:0][3:0][LINE_BYTES-1:0]  group_be;
  logic [1:0][3:0][ENTRY_BITS-1:0]  group_entry;
  logic [1:0]                       group_busy;

  // Line bus
  logic [3:0]                       line_req_valid;
  logic [3:0]                       line_req_ready;
  logic [2:0]                       line_req_op;
  logic [31:0]                      line_req_addr;
  logic [LINE_BITS-1:0]             line_req_data;
  logic [LINE_BYTES-1:0]            line_req_be;
  logic [HOST_ID_BITS-1:0]          line_req_id;
  logic [ENTRY_BITS-1:0]            line_req_entry;
  logic [3:0]                       line_rsp_valid;
  logic [3:0]                       line_rsp_ready;
  logic [3:0][2:0]                  line_rsp_kind;
  logic [3:0][BEAT_BITS-1:0]        channel_dn_beat;
  logic [3:0][LINE_BITS-1:0]        line_rsp_data;
  logic [3:0][LINE_BYTES-1:0]       line_rsp_be;
  logic [3:0][HOST_ID_BITS-1:0]     line_rsp_id;
  logic [3:0][ENTRY_BITS-1:0]       line_rsp_entry;

  // The partitions' reset-gated valid and ready stay low in the cycle in
  // which ctl_rst_n is released, which the constraints rely on.
  a_gated_outputs_low : assert property (@(posedge clk_ctl) !ctl_rst_n |=> line_rsp_valid == 4'b0000 && line_req_ready == 4'b0000);
  logic [3:0]                       line_rsp_error;

  // Register ring and scan
  logic [3:0]                       channel_ring_valid;
  logic [3:0][7:0]                  channel_ring_data;
  logic                             node_ring_valid;
  logic [7:0]                       node_ring_data;
  logic [15:0]                      status;
  logic [3:0][4:0]                  channel_scan_out;

  // ==========================================================================
  // Host port
  // ==========================================================================
  dce_host_port u_host_port (
    .clk_mem           (clk_mem),
    .clk_ctl           (clk_ctl),
    .rst_n             (ctl_rst_n),
    .scan_en           (scan_en),
    .phase_ctl_early   (phase_ctl_early),
    .phase_ctl         (phase_ctl),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (host_req_ready),
    .host_req_addr     (host_req_addr),
    .host_req_data     (host_req_data),
    .host_req_be       (host_req_be),
    .host_req_id       (host_req_id),
    .host_req_write    (host_req_write),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_data     (host_rsp_data),
    .host_rsp_id       (host_rsp_id),
    .host_rsp_write    (host_rsp_write),
    .host_rsp_error    (host_rsp_error),
    .lookup_valid      (lookup_valid),
    .lookup_address    (lookup_address),
    .lookup_data       (lookup_data),
    .lookup_be         (lookup_be),
    .lookup_id         (lookup_id),
    .lookup_write      (lookup_write),
    .lookup_next_valid (lookup_next_valid),
    .lookup_next_address (lookup_next_address),
    .lookup_select     (lookup_select),
    .lookup_take       (head_take),
    .sweep_busy        (sweep_busy),
    .chain_valid       (chain_valid),
    .chain_take        (chain_take),
    .chain_kind        (chain_kind),
    .chain_data        (chain_data),
    .chain_id          (chain_id),
    .chain_entry       (chain_entry),
    .chain_error       (chain_error),
    .local_valid       (line_rsp_valid[0]),
    .local_ready       (line_rsp_ready[0]),
    .local_kind        (line_rsp_kind[0]),
    .local_data        (line_rsp_data[0]),
    .local_id          (line_rsp_id[0]),
    .local_entry       (line_rsp_entry[0]),
    .local_error       (line_rsp_error[0]),
    .fill_valid        (fill_response_valid),
    .fill_take         (fill_response_take),
    .fill_data         (fill_response_data),
    .fill_id           (fill_response_id),
    .fill_error        (fill_response_error),
    .response_event    (response_event),
    .response_kind     (response_kind),
    .response_entry    (response_entry),
    .merge_done_push   (merge_done_push),
    .merge_port_free   (merge_port_free),
    .evict_write       (evict_write),
    .evict_write_grant (evict_write_grant),
    .evict_data        (evict_data)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================
  dce_tracker u_tracker (
    .clk_mem              (clk_mem),
    .clk_ctl              (clk_ctl),
    .rst_n                (ctl_rst_n),
    .scan_en              (scan_en),
    .mem_phase_ctl        (mem_phase_ctl),
    .host_valid           (lookup_valid),
    .host_address         (lookup_address),
    .host_be              (lookup_be),
    .host_id              (lookup_id),
    .host_write           (lookup_write),
    .host_next_valid      (lookup_next_valid),
    .host_next_address    (lookup_next_address),
    .host_select          (lookup_select),
    .host_take            (head_take),
    .sweep_busy           (sweep_busy),
    .merge_done_push      (merge_done_push),
    .merge_done_entry     (response_entry),
    .match_location       (match_location),
    .match_hit            (match_hit),
    .quarter_free         (quarter_free),
    .quarter_index        (quarter_index),
    .any_free             (any_free),
    .any_index            (any_index),
    .alloc_read           (alloc_read),
    .alloc_merge          (alloc_merge),
    .alloc_address        (alloc_address),
    .alloc_id             (alloc_id),
    .alloc_entry          (alloc_entry),
    .alloc_evict          (alloc_evict),
    .alloc_evict_entry    (alloc_evict_entry),
    .alloc_evict_group    (alloc_evict_group),
    .lookup_done          (lookup_done),
    .lookup_done_entry    (lookup_done_entry),
    .lookup_free          (lookup_free),
    .lookup_free_entry    (lookup_free_entry),
    .fill_port_want       (fill_port_want),
    .fill_port_grant      (fill_port_grant),
    .fill_port_entry      (fill_port_entry),
    .port_address         (port_address),
    .port_id              (port_id),
    .port_merge           (port_merge),
    .port_error           (port_error),
    .fill_read_request    (fill_read_request),
    .fill_read_entry      (fill_read_entry),
    .fill_read_grant      (fill_read_grant),
    .queue_space          (queue_space),
    .request_write        (request_write),
    .request_op           (request_op),
    .request_channel      (request_channel),
    .request_address      (request_address),
    .request_be           (request_be),
    .request_id           (request_id),
    .request_entry        (request_entry),
    .request_from_fill    (request_from_fill),
    .request_evict_lines  (request_evict_lines),
    .request_evict_group  (request_evict_group),
    .group_sector         (group_sector),
    .group_be             (group_be),
    .group_entry          (group_entry),
    .group_busy           (group_busy),
    .far_write_done       (far_write_done),
    .far_write_done_entry (far_write_done_entry)
  );

  // ==========================================================================
  // Pending table
  // ==========================================================================
  dce_pending_table u_pending_table (
    .clk_ctl              (clk_ctl),
    .rst_n                (ctl_rst_n),
    .scan_en              (scan_en),
    .match_location       (match_location),
    .match_hit            (match_hit),
    .quarter_free         (quarter_free),
    .quarter_index        (quarter_index),
    .any_free             (any_free),
    .any_index            (any_index),
    .alloc_read           (alloc_read),
    .alloc_merge          (alloc_merge),
    .alloc_address        (alloc_address),
    .alloc_id             (alloc_id),
    .alloc_entry          (alloc_entry),
    .alloc_evict          (alloc_evict),
    .alloc_evict_entry    (alloc_evict_entry),
    .alloc_evict_group    (alloc_evict_group),
    .lookup_done          (lookup_done),
    .lookup_done_entry    (lookup_done_entry),
    .lookup_free          (lookup_free),
    .lookup_free_entry    (lookup_free_entry),
    .response_event       (response_event),
    .response_kind        (response_kind),
    .response_entry       (response_entry),
    .far_read_taken       (far_read_taken),
    .far_write_taken      (far_write_taken),
    .far_taken_entry      (far_taken_entry),
    .far_write_done       (far_write_done),
    .far_write_done_entry (far_write_done_entry),
    .far_fill             (far_fill),
    .far_fill_entry       (far_fill_entry),
    .far_fill_error       (far_fill_error),
    .far_lost             (far_lost),
    .respond_done         (respond_done),
    .respond_done_entry   (respond_done_entry),
    .far_read_valid       (far_read_valid),
    .far_read_entry       (far_read_entry),
    .far_write_valid      (far_write_valid),
    .far_write_entry      (far_write_entry),
    .far_exclude          (far_exclude),
    .far_exclude_entry    (far_exclude_entry),
    .far_waiting          (far_waiting),
    .far_port_request     (far_port_request),
    .far_port_entry       (far_port_entry),
    .merge_port_request   (merge_done_push),
    .merge_port_entry     (response_entry),
    .merge_port_free      (merge_port_free),
    .fill_port_want       (fill_port_want),
    .fill_port_grant      (fill_port_grant),
    .fill_port_entry      (fill_port_entry),
    .respond_port_want    (respond_port_want),
    .respond_port_grant   (respond_port_grant),
    .respond_port_entry   (respond_port_entry),
    .group_sector         (group_sector),
    .port_address         (port_address),
    .port_id              (port_id),
    .port_merge           (port_merge),
    .port_error           (port_error),
    .port_group           (port_group),
    .occupancy            (occupancy)
  );

  // ==========================================================================
  // Fetch engine
  // ==========================================================================
  dce_fetch_engine u_fetch_engine (
    .clk_mem              (clk_mem),
    .clk_ctl              (clk_ctl),
    .clk_far              (clk_far),
    .ctl_rst_n            (ctl_rst_n),
    .far_rst_n            (far_rst_n),
    .scan_en              (scan_en),
    .phase_far_early      (phase_far_early),
    .far_gen              (far_gen),
    .phase_far            (phase_far),
    .far_req_valid        (far_req_valid),
    .far_req_ready        (far_req_ready),
    .far_req_addr         (far_req_addr),
    .far_req_data         (far_req_data),
    .far_req_be           (far_req_be),
    .far_req_id           (far_req_id),
    .far_req_write        (far_req_write),
    .far_rsp_valid        (far_rsp_valid),
    .far_rsp_ready        (far_rsp_ready),
    .far_rsp_data         (far_rsp_data),
    .far_rsp_id           (far_rsp_id),
    .far_rsp_error        (far_rsp_error),
    .far_read_valid       (far_read_valid),
    .far_read_entry       (far_read_entry),
    .far_write_valid      (far_write_valid),
    .far_write_entry      (far_write_entry),
    .far_exclude          (far_exclude),
    .far_exclude_entry    (far_exclude_entry),
    .far_port_request     (far_port_request),
    .far_port_entry       (far_port_entry),
    .far_waiting          (far_waiting),
    .respond_port_want    (respond_port_want),
    .respond_port_grant   (respond_port_grant),
    .respond_port_entry   (respond_port_entry),
    .port_address         (port_address),
    .port_id              (port_id),
    .port_error           (port_error),
    .port_group           (port_group),
    .far_read_taken       (far_read_taken),
    .far_write_taken      (far_write_taken),
    .far_taken_entry      (far_taken_entry),
    .far_write_done       (far_write_done),
    .far_write_done_entry (far_write_done_entry),
    .far_fill             (far_fill),
    .far_fill_entry       (far_fill_entry),
    .far_fill_error       (far_fill_error),
    .far_lost             (far_lost),
    .respond_done         (respond_done),
    .respond_done_entry   (respond_done_entry),
    .group_be             (group_be),
    .fill_read_request    (fill_read_request),
    .fill_read_entry      (fill_read_entry),
    .fill_read_grant      (fill_read_grant),
    .fill_data            (fill_data),
    .evict_write          (evict_write),
    .evict_entry          (response_entry),
    .evict_data           (evict_data),
    .evict_write_grant    (evict_write_grant),
    .fill_response_valid  (fill_response_valid),
    .fill_response_take   (fill_response_take),
    .fill_response_data   (fill_response_data),
    .fill_response_id     (fill_response_id),
    .fill_response_error  (fill_response_error)
  );

  // ==========================================================================
  // Channel router
  // ==========================================================================
  dce_channel_router u_router (
    .clk_ctl             (clk_ctl),
    .rst_n               (ctl_rst_n),
    .scan_en             (scan_en),
    .queue_space         (queue_space),
    .request_write       (request_write),
    .request_op          (request_op),
    .request_channel     (request_channel),
    .request_address     (request_address),
    .request_be          (request_be),
    .request_id          (request_id),
    .request_entry       (request_entry),
    .request_from_fill   (request_from_fill),
    .request_evict_lines (request_evict_lines),
    .request_evict_group (request_evict_group),
    .host_data           (lookup_data),
    .fill_data           (fill_data),
    .group_sector        (group_sector),
    .group_be            (group_be),
    .group_entry         (group_entry),
    .line_req_valid      (line_req_valid),
    .line_req_ready      (line_req_ready),
    .line_req_op         (line_req_op),
    .line_req_addr       (line_req_addr),
    .line_req_data       (line_req_data),
    .line_req_be         (line_req_be),
    .line_req_id         (line_req_id),
    .line_req_entry      (line_req_entry),
    .line_rsp_valid      (line_rsp_valid[3:1]),
    .line_rsp_ready      (line_rsp_ready[3:1]),
    .line_rsp_kind       (line_rsp_kind[3:1]),
    .line_rsp_data       (line_rsp_data[3:1]),
    .line_rsp_id         (line_rsp_id[3:1]),
    .line_rsp_entry      (line_rsp_entry[3:1]),
    .line_rsp_error      (line_rsp_error[3:1]),
    .chain_valid         (chain_valid),
    .chain_take          (chain_take),
    .chain_kind          (chain_kind),
    .chain_data          (chain_data),
    .chain_id            (chain_id),
    .chain_entry         (chain_entry),
    .chain_error         (chain_error),
    .queue_count         (queue_count)
  );

  // ==========================================================================
  // Register ring node
  // ==========================================================================
  assign status = {occupancy, sweep_busy, queue_count, group_busy, lookup_valid, host_rsp_valid, 2'b00};

  dce_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .clk_func       (clk_ctl),
    .func_rst_n     (ctl_rst_n),
    .status         (status),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_ring_valid),
    .ring_out_data  (node_ring_data)
  );

  // ==========================================================================
  // Channel partitions
  // ==========================================================================
  // Partition N takes scan_in[5N+4:5N]. Pins 20 to 24 are the top's own
  // chains. Every scan output stays low until scan insertion.
  assign scan_out = '0;

  dce_channel u_channel0 (
    .clk_mem        (clk_mem),
    .clk_ctl        (clk_ctl),
    .clk_ring       (clk_ring),
    .mem_rst_n      (mem_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ring_rst_n     (ring_rst_n),
    .mem_phase      (mem_phase),
    .line_req_valid (line_req_valid[0]),
    .line_req_ready (line_req_ready[0]),
    .line_req_op    (line_req_op),
    .line_req_addr  (line_req_addr),
    .line_req_data  (line_req_data),
    .line_req_be    (line_req_be),
    .line_req_id    (line_req_id),
    .line_req_entry (line_req_entry),
    .line_rsp_valid (line_rsp_valid[0]),
    .line_rsp_ready (line_rsp_ready[0]),
    .line_rsp_kind  (line_rsp_kind[0]),
    .line_rsp_data  (line_rsp_data[0]),
    .line_rsp_be    (line_rsp_be[0]),
    .line_rsp_id    (line_rsp_id[0]),
    .line_rsp_entry (line_rsp_entry[0]),
    .line_rsp_error (line_rsp_error[0]),
    .mc_dn_valid    (mc0_dn_valid),
    .mc_dn_beat     (channel_dn_beat[0]),
    .mc_dn_mask     (mc0_dn_mask),
    .mc_dn_credit   (mc0_dn_credit),
    .mc_up_valid    (mc0_up_valid),
    .mc_up_beat     (mc0_up_beat),
    .mc_up_credit   (mc0_up_credit),
    .ring_in_valid  (node_ring_valid),
    .ring_in_data   (node_ring_data),
    .ring_out_valid (channel_ring_valid[0]),
    .ring_out_data  (channel_ring_data[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (channel_scan_out[0])
  );

  dce_channel u_channel1 (
    .clk_mem        (clk_mem),
    .clk_ctl        (clk_ctl),
    .clk_ring       (clk_ring),
    .mem_rst_n      (mem_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ring_rst_n     (ring_rst_n),
    .mem_phase      (mem_phase),
    .line_req_valid (line_req_valid[1]),
    .line_req_ready (line_req_ready[1]),
    .line_req_op    (line_req_op),
    .line_req_addr  (line_req_addr),
    .line_req_data  (line_req_data),
    .line_req_be    (line_req_be),
    .line_req_id    (line_req_id),
    .line_req_entry (line_req_entry),
    .line_rsp_valid (line_rsp_valid[1]),
    .line_rsp_ready (line_rsp_ready[1]),
    .line_rsp_kind  (line_rsp_kind[1]),
    .line_rsp_data  (line_rsp_data[1]),
    .line_rsp_be    (line_rsp_be[1]),
    .line_rsp_id    (line_rsp_id[1]),
    .line_rsp_entry (line_rsp_entry[1]),
    .line_rsp_error (line_rsp_error[1]),
    .mc_dn_valid    (mc1_dn_valid),
    .mc_dn_beat     (channel_dn_beat[1]),
    .mc_dn_mask     (mc1_dn_mask),
    .mc_dn_credit   (mc1_dn_credit),
    .mc_up_valid    (mc1_up_valid),
    .mc_up_beat     (mc1_up_beat),
    .mc_up_credit   (mc1_up_credit),
    .ring_in_valid  (channel_ring_valid[0]),
    .ring_in_data   (channel_ring_data[0]),
    .ring_out_valid (channel_ring_valid[1]),
    .ring_out_data  (channel_ring_data[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (channel_scan_out[1])
  );

  dce_channel u_channel2 (
    .clk_mem        (clk_mem),
    .clk_ctl        (clk_ctl),
    .clk_ring       (clk_ring),
    .mem_rst_n      (mem_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ring_rst_n     (ring_rst_n),
    .mem_phase      (mem_phase),
    .line_req_valid (line_req_valid[2]),
    .line_req_ready (line_req_ready[2]),
    .line_req_op    (line_req_op),
    .line_req_addr  (line_req_addr),
    .line_req_data  (line_req_data),
    .line_req_be    (line_req_be),
    .line_req_id    (line_req_id),
    .line_req_entry (line_req_entry),
    .line_rsp_valid (line_rsp_valid[2]),
    .line_rsp_ready (line_rsp_ready[2]),
    .line_rsp_kind  (line_rsp_kind[2]),
    .line_rsp_data  (line_rsp_data[2]),
    .line_rsp_be    (line_rsp_be[2]),
    .line_rsp_id    (line_rsp_id[2]),
    .line_rsp_entry (line_rsp_entry[2]),
    .line_rsp_error (line_rsp_error[2]),
    .mc_dn_valid    (mc2_dn_valid),
    .mc_dn_beat     (channel_dn_beat[2]),
    .mc_dn_mask     (mc2_dn_mask),
    .mc_dn_credit   (mc2_dn_credit),
    .mc_up_valid    (mc2_up_valid),
    .mc_up_beat     (mc2_up_beat),
    .mc_up_credit   (mc2_up_credit),
    .ring_in_valid  (channel_ring_valid[1]),
    .ring_in_data   (channel_ring_data[1]),
    .ring_out_valid (channel_ring_valid[2]),
    .ring_out_data  (channel_ring_data[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (channel_scan_out[2])
  );

  dce_channel u_channel3 (
    .clk_mem        (clk_mem),
    .clk_ctl        (clk_ctl),
    .clk_ring       (clk_ring),
    .mem_rst_n      (mem_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ring_rst_n     (ring_rst_n),
    .mem_phase      (mem_phase),
    .line_req_valid (line_req_valid[3]),
    .line_req_ready (line_req_ready[3]),
    .line_req_op    (line_req_op),
    .line_req_addr  (line_req_addr),
    .line_req_data  (line_req_data),
    .line_req_be    (line_req_be),
    .line_req_id    (line_req_id),
    .line_req_entry (line_req_entry),
    .line_rsp_valid (line_rsp_valid[3]),
    .line_rsp_ready (line_rsp_ready[3]),
    .line_rsp_kind  (line_rsp_kind[3]),
    .line_rsp_data  (line_rsp_data[3]),
    .line_rsp_be    (line_rsp_be[3]),
    .line_rsp_id    (line_rsp_id[3]),
    .line_rsp_entry (line_rsp_entry[3]),
    .line_rsp_error (line_rsp_error[3]),
    .mc_dn_valid    (mc3_dn_valid),
    .mc_dn_beat     (channel_dn_beat[3]),
    .mc_dn_mask     (mc3_dn_mask),
    .mc_dn_credit   (mc3_dn_credit),
    .mc_up_valid    (mc3_up_valid),
    .mc_up_beat     (mc3_up_beat),
    .mc_up_credit   (mc3_up_credit),
    .ring_in_valid  (channel_ring_valid[2]),
    .ring_in_data   (channel_ring_data[2]),
    .ring_out_valid (channel_ring_valid[3]),
    .ring_out_data  (channel_ring_data[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (channel_scan_out[3])
  );

  assign ring_out_valid = channel_ring_valid[3];
  assign ring_out_data  = channel_ring_data[3];

  // ==========================================================================
  // Controller beats
  // ==========================================================================
  // Bits 319:292 of a down beat are zero in both beats. They are tied here,
  // because the partition's own ties reach the top only as pins without
  // timing arcs, which would leave these outputs unconstrained.
  assign mc0_dn_beat = {28'd0, channel_dn_beat[0][291:0]};
  assign mc1_dn_beat = {28'd0, channel_dn_beat[1][291:0]};
  assign mc2_dn_beat = {28'd0, channel_dn_beat[2][291:0]};
  assign mc3_dn_beat = {28'd0, channel_dn_beat[3][291:0]};

endmodule
