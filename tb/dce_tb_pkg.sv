// ============================================================================
// dce_tb_pkg.sv : Fatimar-DCE testbench shared state and knobs
// ============================================================================

`timescale 1ns/1ps

package dce_tb_pkg;

  // ---------------------------------------------------------------------------
  // Host requests
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [33:0]  line;
    logic [511:0] data;
    logic [63:0]  be;
    logic         write;
    logic [15:0]  tag;
  } host_request_t;

  host_request_t host_queue[$];

  // Completion record of tagged requests, in clk_mem cycles
  longint unsigned tag_accept[int unsigned];
  longint unsigned tag_done[int unsigned];
  bit              tag_error[int unsigned];

  // ---------------------------------------------------------------------------
  // Traffic knobs
  // ---------------------------------------------------------------------------
  int unsigned random_budget     = 0;
  int unsigned write_percent     = 50;
  int unsigned partial_percent   = 50;
  int unsigned valid_percent     = 100;
  int unsigned rsp_ready_percent = 100;
  int unsigned max_outstanding   = 160;

  // Reads in runs: when run_reads + run_writes is not zero, random requests
  // come as run_reads reads, then run_writes writes, repeated, instead of
  // writes at write_percent.
  int unsigned run_reads    = 0;
  int unsigned run_writes   = 0;
  int unsigned run_position = 0;

  // Random address space: tag, slot above the set, set, channel
  int unsigned tag_count    = 2;
  int unsigned slot_first   = 1;
  int unsigned slot_count   = 4;
  int unsigned set_first    = 0;
  int unsigned set_count    = 4;
  int          channel_only = -1;
  logic [33:0] line_pool[$];

  // Far memory
  int unsigned far_ready_percent = 100;
  int unsigned far_valid_percent = 100;
  int unsigned far_latency_min   = 2;
  int unsigned far_latency_max   = 6;
  int unsigned far_error_percent = 0;
  bit          far_hold          = 1'b0;
  bit          far_in_order      = 1'b0;

  // Next reads of a line that far memory answers with far_rsp_error
  int unsigned far_fail_reads[logic [33:0]];

  // Controllers
  int unsigned     controller_extra_max = 8;
  bit              controller_alternate[4]  = '{default: 1'b0};
  bit              controller_withhold[4]   = '{default: 1'b0};
  bit              controller_hold[4]       = '{default: 1'b0};
  int unsigned     controller_hold_pass[4]  = '{default: 0};
  longint unsigned controller_pass_cycle[4] = '{default: 0};
  int unsigned     controller_error_percent = 0;

  // Next reads of a DRAM location (line address bits [29:0]) answered with a
  // nonzero status, with the stored line inverted while controller_fail_invert
  // is set
  int unsigned controller_fail_reads[logic [29:0]];
  bit          controller_fail_invert = 1'b0;

  // ---------------------------------------------------------------------------
  // Shared counters
  // ---------------------------------------------------------------------------
  longint unsigned mem_cycle       = 0;
  longint unsigned ctl_cycle       = 0;
  longint unsigned accepted_count  = 0;
  longint unsigned response_count  = 0;
  longint unsigned last_response   = 0;
  int unsigned     outstanding     = 0;
  int unsigned     outstanding_max = 0;
  longint unsigned far_write_count = 0;
  longint unsigned far_read_count  = 0;
  int unsigned     far_pending_max = 0;
  longint unsigned read_error_count = 0;
  longint unsigned dram_error_count = 0;
  longint unsigned far_error_count  = 0;
  logic [7:0]      far_last_read_id = 8'd0;
  bit              host_offering   = 1'b0;
  int unsigned     ready_delay     = 0;
  int unsigned     far_pending_now = 0;
  longint unsigned controller_reorders[4] = '{default: 0};
  longint unsigned controller_lines[4]    = '{default: 0};
  longint unsigned credit_stalls[4]       = '{default: 0};
  int unsigned     up_credits[4]          = '{default: 0};
  int unsigned     down_in_flight[4]      = '{default: 0};
  int unsigned     controller_busy[4]     = '{default: 0};
  int unsigned     controller_reads[4]    = '{default: 0};

  // Down commands seen by the controllers, for the latency and merge cases
  typedef struct packed {
    logic [1:0]      channel;
    logic            write;
    logic            valid_bit;
    logic            full;
    logic [27:0]     dram_line;
    longint unsigned cycle;
  } down_event_t;

  bit          record_down = 1'b0;
  down_event_t down_events[$];

  // Far requests taken by far memory, for the directed cases
  typedef struct packed {
    logic            write;
    logic [33:0]     line;
    logic [7:0]      id;
    longint unsigned cycle;
  } far_event_t;

  bit         record_far = 1'b0;
  far_event_t far_events[$];

  // A far write offered and not yet taken, as far memory last sampled it
  bit         far_write_offered = 1'b0;
  logic [7:0] far_offered_id    = 8'd0;

  // Far reads that a far reset abandoned: line and acceptance cycle
  typedef struct packed {
    logic [33:0]     line;
    longint unsigned cycle;
  } lost_fetch_t;

  lost_fetch_t lost_fetches[$];

  // Reads that a failed DRAM or far access may end with an error: the line
  // bits that identify the access, and its cycle
  typedef struct packed {
    logic [33:0]     line;
    logic [33:0]     care;
    longint unsigned cycle;
  } failed_access_t;

  failed_access_t failed_accesses[$];

  // Error outcome that a directed case expects for a tagged read
  bit tag_expect_error[int unsigned];

  // Register ring frames: header, then data
  typedef struct packed {
    logic [7:0] header;
    logic [7:0] data;
  } ring_frame_t;

  ring_frame_t     ring_queue[$];
  int unsigned     ring_gap          = 1;
  int unsigned     ring_expected     = 0;
  longint unsigned ring_frames_out   = 0;
  logic [7:0]      ring_last_data    = 8'd0;
  logic [7:0]      ring_status_data[$];

  // Event trace of one DRAM location (line address bits [29:0], all ones for
  // every location), for diagnosis
  bit          trace_on   = 1'b0;
  logic [29:0] trace_slot = '0;

  function automatic bit traced(logic [33:0] line);
    return trace_on && (line[29:0] == trace_slot || trace_slot == '1);
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == 20)
      $display("BENCH FAIL: further failures not printed");
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] value;
    value = (state == 64'd0) ? 64'h9E3779B97F4A7C15 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // Line address: tag [39:36], slot above the set [35:16], set [15:8], channel [7:6]
  function automatic logic [33:0] make_line(int unsigned tag, int unsigned slot, int unsigned set, int unsigned channel);
    return {tag[3:0], slot[19:0], set[7:0], channel[1:0]};
  endfunction

  function automatic logic [27:0] dram_line_of(logic [33:0] line);
    return line[29:2];
  endfunction

endpackage
