// ============================================================================
// dce_channel.sv : Channel partition between line bus and controller
// ============================================================================

module dce_channel
  import dce_pkg::*;
(
  // Clocks and resets
  input  logic                    clk_mem,
  input  logic                    clk_ctl,
  input  logic                    clk_ring,
  input  logic                    mem_rst_n,
  input  logic                    ctl_rst_n,
  input  logic                    ring_rst_n,
  input  logic                    mem_phase,

  // Line requests
  input  logic                    line_req_valid,
  output logic                    line_req_ready,
  input  logic [2:0]              line_req_op,
  input  logic [31:0]             line_req_addr,
  input  logic [LINE_BITS-1:0]    line_req_data,
  input  logic [LINE_BYTES-1:0]   line_req_be,
  input  logic [HOST_ID_BITS-1:0] line_req_id,
  input  logic [ENTRY_BITS-1:0]   line_req_entry,

  // Line responses
  output logic                    line_rsp_valid,
  input  logic                    line_rsp_ready,
  output logic [2:0]              line_rsp_kind,
  output logic [LINE_BITS-1:0]    line_rsp_data,
  output logic [LINE_BYTES-1:0]   line_rsp_be,
  output logic [HOST_ID_BITS-1:0] line_rsp_id,
  output logic [ENTRY_BITS-1:0]   line_rsp_entry,
  output logic                    line_rsp_error,

  // Controller link
  output logic                    mc_dn_valid,
  output logic [BEAT_BITS-1:0]    mc_dn_beat,
  output logic [BEAT_BYTES-1:0]   mc_dn_mask,
  input  logic                    mc_dn_credit,
  input  logic                    mc_up_valid,
  input  logic [BEAT_BITS-1:0]    mc_up_beat,
  output logic                    mc_up_credit,

  // Register ring
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,

  // Scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [4:0]              scan_in,
  output logic [4:0]              scan_out
);

  localparam int SLOT_BITS        = MC_ID_BITS - 1;
  localparam int MERGE_INDEX_BITS = (LINE_STAGES > 1) ? $clog2(LINE_STAGES) : 1;

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------
  logic                        request_valid;
  logic [2:0]                  request_op;
  logic [31:0]                 request_addr;
  logic [LINE_BITS-1:0]        request_data;
  logic [LINE_BYTES-1:0]       request_be;
  logic [HOST_ID_BITS-1:0]     request_id;
  logic [ENTRY_BITS-1:0]       request_entry;

  logic                        taken_line;
  logic                        taken_writeback;
  logic                        read_issued;
  logic [4:0]                  down_credits;
  logic                        ctl_active;
  logic                        generation;

  logic                        slot_ready;
  logic [SLOT_BITS-1:0]        slot_index;
  logic                        merge_ready;
  logic [MERGE_INDEX_BITS-1:0] merge_index;
  logic                        completion_ready;

  logic                        writeback_valid;
  logic [31:0]                 writeback_addr;
  logic [LINE_BITS-1:0]        writeback_data;

  logic                        return_valid;
  logic                        return_drop;
  logic [2:0]                  return_op;
  logic                        return_tag_match;
  logic                        return_meta_valid;
  logic                        return_error;
  logic [HOST_ID_BITS-1:0]     return_id;
  logic [ENTRY_BITS-1:0]       return_entry;
  logic [MERGE_INDEX_BITS-1:0] return_merge_index;
  logic [LINE_BITS-1:0]        return_data;
  logic                        return_consume;

  logic                        merged_valid;
  logic [2:0]                  merged_kind;
  logic [LINE_BITS-1:0]        merged_data;
  logic [LINE_BYTES-1:0]       merged_mask;
  logic [HOST_ID_BITS-1:0]     merged_id;
  logic [ENTRY_BITS-1:0]       merged_entry;
  logic                        merged_error;
  logic                        merged_grant;

  logic [5:0]                  outstanding_reads;
  logic [15:0]                 ring_status;
  logic                        ring_node_valid;

  // --------------------------------------------------------------------------
  // Line request side
  // --------------------------------------------------------------------------
  dce_line_in u_line_in (
    .clk_ctl        (clk_ctl),
    .ctl_rst_n      (ctl_rst_n),
    .test_enable    (scan_en),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_op    (line_req_op),
    .line_req_addr  (line_req_addr),
    .line_req_data  (line_req_data),
    .line_req_be    (line_req_be),
    .line_req_id    (line_req_id),
    .line_req_entry (line_req_entry),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .request_be     (request_be),
    .request_id     (request_id),
    .request_entry  (request_entry),
    .request_taken  (taken_line)
  );

  // --------------------------------------------------------------------------
  // Controller down link
  // --------------------------------------------------------------------------
  dce_gearbox_down u_gearbox_down (
    .clk_mem          (clk_mem),
    .mem_rst_n        (mem_rst_n),
    .mem_phase        (mem_phase),
    .test_enable      (scan_en),
    .ctl_active       (ctl_active),
    .generation       (generation),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .request_be       (request_be),
    .slot_ready       (slot_ready),
    .slot_index       (slot_index),
    .merge_ready      (merge_ready),
    .completion_ready (completion_ready),
    .writeback_valid  (writeback_valid),
    .writeback_addr   (writeback_addr),
    .writeback_data   (writeback_data),
    .taken_line       (taken_line),
    .taken_writeback  (taken_writeback),
    .read_issued      (read_issued),
    .down_credits     (down_credits),
    .mc_dn_valid      (mc_dn_valid),
    .mc_dn_beat       (mc_dn_beat),
    .mc_dn_mask       (mc_dn_mask),
    .mc_dn_credit     (mc_dn_credit)
  );

  // --------------------------------------------------------------------------
  // Controller up link and read slots
  // --------------------------------------------------------------------------
  dce_gearbox_up u_gearbox_up (
    .clk_mem            (clk_mem),
    .mem_rst_n          (mem_rst_n),
    .mem_phase          (mem_phase),
    .clk_ctl            (clk_ctl),
    .ctl_rst_n          (ctl_rst_n),
    .test_enable        (scan_en),
    .ctl_active         (ctl_active),
    .generation         (generation),
    .mc_up_valid        (mc_up_valid),
    .mc_up_beat         (mc_up_beat),
    .mc_up_credit       (mc_up_credit),
    .taken_line         (taken_line),
    .read_issued        (read_issued),
    .request_op         (request_op),
    .request_tag        (request_addr[31:28]),
    .request_id         (request_id),
    .request_entry      (request_entry),
    .merge_index        (merge_index),
    .slot_ready         (slot_ready),
    .slot_index         (slot_index),
    .return_valid       (return_valid),
    .return_drop        (return_drop),
    .return_op          (return_op),
    .return_tag_match   (return_tag_match),
    .return_meta_valid  (return_meta_valid),
    .return_error       (return_error),
    .return_id          (return_id),
    .return_entry       (return_entry),
    .return_merge_index (return_merge_index),
    .return_data        (return_data),
    .return_consume     (return_consume),
    .outstanding_reads  (outstanding_reads)
  );

  // --------------------------------------------------------------------------
  // Merge entries
  // --------------------------------------------------------------------------
  dce_fill_merge u_fill_merge (
    .clk_ctl            (clk_ctl),
    .ctl_rst_n          (ctl_rst_n),
    .test_enable        (scan_en),
    .taken_line         (taken_line),
    .request_op         (request_op),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .request_be         (request_be),
    .request_id         (request_id),
    .request_entry      (request_entry),
    .merge_ready        (merge_ready),
    .merge_index        (merge_index),
    .return_valid       (return_valid),
    .return_drop        (return_drop),
    .return_op          (return_op),
    .return_error       (return_error),
    .return_merge_index (return_merge_index),
    .return_data        (return_data),
    .writeback_valid    (writeback_valid),
    .writeback_addr     (writeback_addr),
    .writeback_data     (writeback_data),
    .taken_writeback    (taken_writeback),
    .merged_valid       (merged_valid),
    .merged_kind        (merged_kind),
    .merged_data        (merged_data),
    .merged_mask        (merged_mask),
    .merged_id          (merged_id),
    .merged_entry       (merged_entry),
    .merged_error       (merged_error),
    .merged_grant       (merged_grant)
  );

  // --------------------------------------------------------------------------
  // Line response side
  // --------------------------------------------------------------------------
  dce_line_out u_line_out (
    .clk_ctl           (clk_ctl),
    .ctl_rst_n         (ctl_rst_n),
    .test_enable       (scan_en),
    .taken_line        (taken_line),
    .request_op        (request_op),
    .request_id        (request_id),
    .request_entry     (request_entry),
    .completion_ready  (completion_ready),
    .return_valid      (return_valid),
    .return_drop       (return_drop),
    .return_op         (return_op),
    .return_tag_match  (return_tag_match),
    .return_meta_valid (return_meta_valid),
    .return_error      (return_error),
    .return_id         (return_id),
    .return_entry      (return_entry),
    .return_data       (return_data),
    .return_consume    (return_consume),
    .merged_valid      (merged_valid),
    .merged_kind       (merged_kind),
    .merged_data       (merged_data),
    .merged_mask       (merged_mask),
    .merged_id         (merged_id),
    .merged_entry      (merged_entry),
    .merged_error      (merged_error),
    .merged_grant      (merged_grant),
    .line_rsp_valid    (line_rsp_valid),
    .line_rsp_ready    (line_rsp_ready),
    .line_rsp_kind     (line_rsp_kind),
    .line_rsp_data     (line_rsp_data),
    .line_rsp_be       (line_rsp_be),
    .line_rsp_id       (line_rsp_id),
    .line_rsp_entry    (line_rsp_entry),
    .line_rsp_error    (line_rsp_error)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  assign ring_status = {down_credits, outstanding_reads, 5'b0};

  dce_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .clk_func       (clk_mem),
    .func_rst_n     (mem_rst_n),
    .status         (ring_status),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_node_valid),
    .ring_out_data  (ring_out_data)
  );

  assign ring_out_valid = ring_node_valid & ring_rst_n;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis, so scan_mode and scan_in have no
  // load here. scan_en opens the clock gates during shift.
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_mode, scan_in};
  assign scan_out    = '0;

endmodule
