// ============================================================================
// dce_tracker.sv : sector tracker lookup, update and eviction groups
// ============================================================================

module dce_tracker
  import dce_pkg::*;
(
  input  logic                      clk_mem,
  input  logic                      clk_ctl,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      mem_phase_ctl,

  // Host request under lookup
  input  logic                      host_valid,
  input  logic [33:0]               host_address,
  input  logic [LINE_BYTES-1:0]     host_be,
  input  logic [HOST_ID_BITS-1:0]   host_id,
  input  logic                      host_write,
  input  logic                      host_next_valid,
  input  logic [33:0]               host_next_address,
  output logic                      host_select,
  output logic                      host_take,
  output logic                      sweep_busy,

  // Merge completions from the response chain
  input  logic                      merge_done_push,
  input  logic [ENTRY_BITS-1:0]     merge_done_entry,

  // Pending table
  output logic [11:0]               match_location,
  input  logic                      match_hit,
  input  logic [3:0]                quarter_free,
  input  logic [3:0][ENTRY_BITS-1:0] quarter_index,
  input  logic                      any_free,
  input  logic [ENTRY_BITS-1:0]     any_index,
  output logic                      alloc_read,
  output logic                      alloc_merge,
  output logic [33:0]               alloc_address,
  output logic [HOST_ID_BITS-1:0]   alloc_id,
  output logic [ENTRY_BITS-1:0]     alloc_entry,
  output logic [3:0]                alloc_evict,
  output logic [3:0][ENTRY_BITS-1:0] alloc_evict_entry,
  output logic                      alloc_evict_group,
  output logic                      lookup_done,
  output logic [ENTRY_BITS-1:0]     lookup_done_entry,
  output logic                      lookup_free,
  output logic [ENTRY_BITS-1:0]     lookup_free_entry,
  output logic                      fill_port_want,
  input  logic                      fill_port_grant,
  input  logic [ENTRY_BITS-1:0]     fill_port_entry,
  input  logic [33:0]               port_address,
  input  logic [HOST_ID_BITS-1:0]   port_id,
  input  logic                      port_merge,
  input  logic                      port_error,

  // Fill buffer read for a fill operation
  output logic                      fill_read_request,
  output logic [ENTRY_BITS-1:0]     fill_read_entry,
  input  logic                      fill_read_grant,

  // Request queue
  input  logic                      queue_space,
  output logic                      request_write,
  output logic [2:0]                request_op,
  output logic [1:0]                request_channel,
  output logic [31:0]               request_address,
  output logic [LINE_BYTES-1:0]     request_be,
  output logic [HOST_ID_BITS-1:0]   request_id,
  output logic [ENTRY_BITS-1:0]     request_entry,
  output logic                      request_from_fill,
  output logic [3:0]                request_evict_lines,
  output logic                      request_evict_group,

  // Eviction groups
  output logic [1:0][31:0]          group_sector,
  output logic [1:0][3:0][LINE_BYTES-1:0] group_be,
  output logic [1:0][3:0][ENTRY_BITS-1:0] group_entry,
  output logic [1:0]                group_busy,
  input  logic                      far_write_done,
  input  logic [ENTRY_BITS-1:0]     far_write_done_entry
);

  // ==========================================================================
  // Tag word fields
  // ==========================================================================
  localparam int TAG_VALID   = 24;
  localparam int TAG_PENDING = 25;
  localparam int TAG_AGE     = 29;

  // ==========================================================================
  // Clearing sweep
  // ==========================================================================
  logic                    sweep_active;
  logic                    sweep_active_next;
  logic [$clog2(SETS)-1:0] sweep_set;

  assign sweep_active_next = !rst_n || (sweep_active && sweep_set != 8'(SWEEP_CYCLES - 1));

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set    <= 8'd0;
    end else if (sweep_active) begin
      sweep_set    <= sweep_set + 8'd1;
      sweep_active <= sweep_set != 8'(SWEEP_CYCLES - 1);
    end
  end

  assign sweep_busy = sweep_active;

  // ==========================================================================
  // Merge completion registers
  // ==========================================================================
  // A merge completion waits one cycle in the stage register and then takes
  // the lookup cycle without condition, so each register always has room.
  // The stage lets the memories' read address come from a register, since
  // the push and its pending-table address arrive late in the cycle.
  logic                  done_stage_valid;
  logic [ENTRY_BITS-1:0] done_stage_entry;
  logic [33:0]           done_stage_address;
  logic                  done_valid;
  logic [ENTRY_BITS-1:0] done_entry;
  logic [33:0]           done_address;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      done_stage_valid <= 1'b0;
      done_valid       <= 1'b0;
    end else begin
      done_stage_valid <= merge_done_push;
      done_valid       <= done_stage_valid;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (merge_done_push) begin
      done_stage_entry   <= merge_done_entry;
      done_stage_address <= port_address;
    end
    if (done_stage_valid) begin
      done_entry   <= done_stage_entry;
      done_address <= done_stage_address;
    end
  end

  // ==========================================================================
  // Fill operation register
  // ==========================================================================
  logic                    fill_valid;
  logic [ENTRY_BITS-1:0]   fill_entry;
  logic [33:0]             fill_address;
  logic [HOST_ID_BITS-1:0] fill_id;
  logic                    fill_merge;
  logic                    fill_error;
  logic                    fill_data_ready;
  logic                    fill_load;
  logic                    fill_take;

  assign fill_port_want = !fill_valid;
  assign fill_load      = fill_port_grant;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      fill_valid      <= 1'b0;
      fill_data_ready <= 1'b0;
    end else begin
      fill_valid      <= fill_load || (fill_valid && !fill_take);
      fill_data_ready <= fill_read_grant;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (fill_load) begin
      fill_entry   <= fill_port_entry;
      fill_address <= port_address;
      fill_id      <= port_id;
      fill_merge   <= port_merge;
      fill_error   <= port_error;
    end
  end

  assign fill_read_request = fill_valid && !fill_take;
  assign fill_read_entry   = fill_entry;

  // ==========================================================================
  // Operation select
  // ==========================================================================
  // Merge completions go first and never wait, so a full request queue can
  // never hold back the responses that drain it. Fill operations need their
  // line read from the fill buffer in the previous cycle. The read address
  // depends on registers only: when the queue is full, neither a fill
  // operation nor a host request proceeds.
  logic        fill_ready;
  logic        select_done;
  logic        select_fill;
  logic        select_host;
  logic [33:0] op_source;
  logic [33:0] op_address;
  logic [7:0]  op_set;
  logic [23:0] op_tag;
  logic [1:0]  op_line;

  assign fill_ready  = fill_valid && fill_data_ready;
  assign select_done = done_valid;
  assign select_fill = !select_done && fill_ready && (queue_space || fill_error);
  assign select_host = !select_done && !fill_ready && host_valid && !sweep_active;
  assign fill_take   = select_fill;
  assign host_select = select_host;

  always_comb begin
    if (select_done) begin
      op_source = done_address;
    end else if (fill_ready) begin
      op_source = fill_address;
    end else begin
      op_source = host_address;
    end
  end

  // Next operation
  // The operation's address is registered from the terms that load the
  // completion, fill and host registers, so that the compare starts from a
  // register and the memories read its set at the edge that starts the
  // cycle. A fill read is granted only to a loaded fill register, so the
  // fill term takes the register's address.
  logic        done_valid_next;
  logic        fill_ready_next;
  logic [33:0] next_address;

  assign done_valid_next = rst_n && done_stage_valid;
  assign fill_ready_next = rst_n && fill_read_grant;

  always_comb begin
    if (done_valid_next) begin
      next_address = done_stage_address;
    end else if (fill_ready_next) begin
      next_address = fill_address;
    end else begin
      next_address = host_next_address;
    end
  end

  a_fill_grant_loaded : assert property (@(posedge clk_ctl) disable iff (!rst_n)
    fill_read_grant |-> fill_valid && !fill_take && !fill_load);

  always_ff @(posedge clk_ctl) begin
    op_address <= next_address;
  end

  assign op_set         = op_address[9:2];
  assign op_tag         = op_address[33:10];
  assign op_line        = op_address[1:0];
  assign match_location = host_address[11:0];

  // Eviction lines in flight, matched by group
  logic [1:0][3:0] group_lines;
  logic [1:0][3:0] group_line_match;
  logic            group_match;
  logic            group_choice;

  assign group_choice = group_busy[0];

  for (genvar g = 0; g < 2; g++) begin : g_group_match
    for (genvar line = 0; line < 4; line++) begin : g_line
      assign group_line_match[g][line] = group_lines[g][line] &&
                                         {group_sector[g][27:0], 2'(line)} == host_address[29:0];
    end
  end

  assign group_match = |group_line_match;

  // Host stalls known before the read
  logic       host_unblocked;
  logic [3:0] blocked_quarters;

  assign host_unblocked   = select_host && !match_hit && !group_match && queue_space;
  assign blocked_quarters = ~quarter_free | {4{&group_busy}};

  // ==========================================================================
  // Tracker memories
  // ==========================================================================
  // Each memory reads a lookup's set at the clk_mem edge that starts the
  // lookup's clk_ctl cycle, and writes the write-back register at the edge in
  // mid cycle. mem_phase_ctl is high in the first clk_mem cycle, so it selects
  // the write address, and the read address is the next operation's, formed
  // from the terms that load the operation registers above.
  logic                          write_back_valid;
  logic [7:0]                    write_back_set;
  logic [31:0]                   write_back_tag [4];
  logic                          write_back_mask;
  logic                          write_back_all;
  // Synthesis would take the way for a state machine and recode it, so the
  // netlist would no longer hold the RTL's register bits.
  (* fsm_encoding = "none" *)
  logic [1:0]                    write_back_way;
  logic [1:0][127:0]             write_back_words;

  logic [7:0]                    memory_address;
  logic                          read_enable;
  logic [7:0]                    read_set;
  logic                          operation_read;
  logic [31:0]                   tag_read [4];
  logic [127:0]                  mask_read [4][2];

  assign read_enable = done_valid_next || fill_ready_next || (host_next_valid && !sweep_active_next);
  assign read_set    = next_address[9:2];

  assign memory_address = mem_phase_ctl ? write_back_set : read_set;
  assign operation_read = select_done || fill_ready || (host_valid && !sweep_active);

  // The write slot, the mid-cycle registers and the eviction groups rely on
  // this phase.
  a_phase_follows_ctl : assert property (@(posedge clk_mem) disable iff (!rst_n) mem_phase_ctl == clk_ctl);

  // The read at the start of a cycle is that cycle's operation, and the
  // operation register holds the selected source's address.
  a_read_is_operation : assert property (@(posedge clk_mem) disable iff (!rst_n)
    !mem_phase_ctl |=> operation_read == $past(read_enable) && (!operation_read || op_set == $past(read_set)));
  a_operation_address : assert property (@(posedge clk_mem) disable iff (!rst_n)
    operation_read |-> op_address == op_source);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic tag_write;
    logic mask_write;

    assign tag_write  = mem_phase_ctl && write_back_valid;
    assign mask_write = mem_phase_ctl && write_back_mask && (write_back_all || write_back_way == 2'(way));

    dce_sram_tag u_tag (
      .clock      (clk_mem),
      .enable     (mem_phase_ctl ? tag_write : read_enable),
      .write      (tag_write),
      .address    (memory_address),
      .write_data (write_back_tag[way]),
      .read_data  (tag_read[way])
    );

    for (genvar word = 0; word < 2; word++) begin : g_word
      dce_sram_mask u_mask (
        .clock      (clk_mem),
        .enable     (mem_phase_ctl ? mask_write : read_enable),
        .write      (mask_write),
        .address    (memory_address),
        .write_data (write_back_words[word]),
        .read_data  (mask_read[way][word])
      );
    end
  end

  // ==========================================================================
  // Bypass
  // ==========================================================================
  // The previous lookup is written in mid cycle, after the read, so its
  // result is taken from the write-back register instead. Masks are
  // bypassed for the one way that the register names, after the line
  // summaries and the way selects, so the late SRAM data passes no extra mux.
  logic                   bypass;
  logic                   bypass_mask;
  logic [3:0]             bypass_way;
  logic [31:0]            tag_word [4];
  logic [255:0]           mask_word [4];
  logic [255:0]           write_back_line_mask;
  logic [3:0]             bypass_used;
  logic                   bypass_full;

  assign write_back_line_mask = {write_back_words[1], write_back_words[0]};

  always_comb begin
    logic [3:0] bypass_lines_full;
    for (int way = 0; way < WAYS; way++) begin
      bypass_way[way] = bypass_mask && write_back_way == 2'(way);
      tag_word[way]   = bypass ? write_back_tag[way] : tag_read[way];
      mask_word[way]  = {mask_read[way][1], mask_read[way][0]};
    end
    for (int line = 0; line < 4; line++) begin
      bypass_used[line]       = |write_back_line_mask[line*LINE_BYTES +: LINE_BYTES];
      bypass_lines_full[line] = &write_back_line_mask[line*LINE_BYTES +: LINE_BYTES];
    end
    bypass_full = bypass_lines_full[op_line];
  end

  // Line summaries of each way
  logic [3:0][3:0] way_lines_used;
  logic [3:0]      way_line_full;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [3:0] used;
      logic [3:0] full;
      for (int line = 0; line < 4; line++) begin
        used[line] = |mask_word[way][line*LINE_BYTES +: LINE_BYTES];
        full[line] = &mask_word[way][line*LINE_BYTES +: LINE_BYTES];
      end
      way_lines_used[way] = bypass_way[way] ? bypass_used : used;
      way_line_full[way]  = bypass_way[way] ? bypass_full : full[op_line];
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  logic [3:0]            way_valid;
  logic [3:0]            way_hit;
  logic [3:0]            way_slot;
  logic [3:0]            way_conflict;
  logic [3:0]            way_pending;
  logic [3:0]            way_eligible;
  logic [3:0][1:0]       way_age;
  logic                  hit;
  logic                  hit_bypassed;
  logic [1:0]            hit_way;
  logic [255:0]          hit_sector_mask;
  logic                  hit_line_full;
  logic                  slot_owned;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    logic [31:0] word;

    assign word              = tag_word[way];
    assign way_valid[way]    = word[TAG_VALID];
    assign way_hit[way]      = way_valid[way] && word[23:0] == op_tag;
    assign way_slot[way]     = way_valid[way] && word[19:0] == op_tag[19:0];
    assign way_conflict[way] = way_slot[way] && !way_hit[way];
    assign way_pending[way]  = |word[TAG_PENDING +: 4];
    assign way_eligible[way] = way_valid[way] && !way_pending[way];
    assign way_age[way]      = word[TAG_AGE +: 2];
  end

  assign hit           = |way_hit;
  assign hit_bypassed  = |(way_hit & bypass_way);
  assign hit_line_full = |(way_hit & way_line_full);
  assign slot_owned    = |way_slot;

  always_comb begin
    hit_way         = 2'd0;
    hit_sector_mask = {256{hit_bypassed}} & write_back_line_mask;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
      hit_sector_mask = hit_sector_mask | ({256{way_hit[way] && !hit_bypassed}} & mask_word[way]);
    end
  end


  // ==========================================================================
  // Victim choice
  // ==========================================================================
  // A sector that holds the same DRAM slot must go, since a DRAM line has
  // room for one tag. Otherwise the lowest free way, else the oldest way
  // without a merge in flight, the lowest of equal age. Each rule's way and
  // readiness are formed in parallel, and the tag compare picks among them
  // last, so the compare and the mask summaries meet only near the mid-cycle
  // registers.
  logic [3:0]   conflict_first;
  logic [3:0]   free_first;
  logic [3:0]   oldest;
  logic         conflict_found;
  logic         free_found;
  logic [3:0]   way_short;
  logic         conflict_ready;
  logic         old_ready;
  logic [3:0]   conflict_lines;
  logic [3:0]   old_lines;
  logic [3:0]   victim_select;
  logic         victim_ready;
  logic [1:0]   victim_way;
  logic [3:0]   victim_lines;
  logic [255:0] victim_mask;
  logic [23:0]  victim_tag;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      conflict_first[way] = way_conflict[way];
      free_first[way]     = !way_valid[way];
      oldest[way]         = way_eligible[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other < way) begin
          conflict_first[way] = conflict_first[way] && !way_conflict[other];
          free_first[way]     = free_first[way] && way_valid[other];
          oldest[way]         = oldest[way] && (!way_eligible[other] || way_age[way] > way_age[other]);
        end else if (other > way) begin
          oldest[way]         = oldest[way] && (!way_eligible[other] || way_age[way] >= way_age[other]);
        end
      end
      way_short[way] = |(way_lines_used[way] & blocked_quarters);
    end
  end

  always_comb begin
    conflict_lines = 4'b0000;
    old_lines      = 4'b0000;
    for (int way = 0; way < WAYS; way++) begin
      conflict_lines = conflict_lines | ({4{conflict_first[way]}} & way_lines_used[way]);
      old_lines      = old_lines | ({4{oldest[way]}} & way_lines_used[way]);
    end
  end

  assign conflict_found = |way_conflict;
  assign free_found     = !(&way_valid);
  assign conflict_ready = |(conflict_first & ~way_pending & ~way_short);
  assign old_ready      = |(oldest & ~way_short);
  assign victim_ready   = conflict_found ? conflict_ready : (free_found || old_ready);
  assign victim_lines   = conflict_found ? conflict_lines : (free_found ? 4'b0000 : old_lines);

  always_comb begin
    if (conflict_found) begin
      victim_select = conflict_first;
    end else if (free_found) begin
      victim_select = free_first;
    end else begin
      victim_select = oldest;
    end
  end

  always_comb begin
    victim_way  = 2'd0;
    victim_tag  = '0;
    victim_mask = {256{|(victim_select & bypass_way)}} & write_back_line_mask;
    for (int way = 0; way < WAYS; way++) begin
      if (victim_select[way]) begin
        victim_way = 2'(way);
      end
      victim_tag  = victim_tag | ({24{victim_select[way]}} & tag_word[way][23:0]);
      victim_mask = victim_mask | ({256{victim_select[way] && !bypass_way[way]}} & mask_word[way]);
    end
  end

  // ==========================================================================
  // Write-back words
  // ==========================================================================
  // The words and tags are formed for the selected host request whether or
  // not it stalls. A stalled request clears write_back_valid and
  // write_back_mask, so nothing reads them, and the data path never waits
  // for the stall decision.
  logic         read_merge;
  logic [1:0]   target_way;
  logic [255:0] target_mask;
  logic [31:0]  tag_next [4];

  assign read_merge = !host_write && hit && !hit_line_full;
  assign target_way = hit ? hit_way : victim_way;

  // Each line slice is written with a constant index. A variable part-select
  // on the left reaches Yosys netlists as a select from a negative offset,
  // which Verilator takes as offset zero, so only line 0 would be updated.
  always_comb begin
    target_mask = hit_sector_mask;
    for (int line = 0; line < 4; line++) begin
      if (op_line == 2'(line)) begin
        if (select_host && host_write) begin
          target_mask[line*LINE_BYTES +: LINE_BYTES] = target_mask[line*LINE_BYTES +: LINE_BYTES] | host_be;
        end
        if (select_done) begin
          target_mask[line*LINE_BYTES +: LINE_BYTES] = '1;
        end
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [31:0] word;
      word     = tag_word[way];
      word[31] = 1'b0;

      // Replacement age
      if (select_host && (hit || host_write)) begin
        if (target_way == 2'(way)) begin
          word[TAG_AGE +: 2] = 2'd0;
        end else if (way_age[way] != 2'd3) begin
          word[TAG_AGE +: 2] = way_age[way] + 2'd1;
        end
      end

      // Allocation
      if (select_host && host_write && !hit && victim_way == 2'(way)) begin
        word[23:0]             = op_tag;
        word[TAG_VALID]        = 1'b1;
        word[TAG_PENDING +: 4] = 4'b0000;
      end

      // Merge in flight on this line
      if (select_host && read_merge && hit_way == 2'(way)) begin
        word[TAG_PENDING + int'(op_line)] = 1'b1;
      end
      if ((select_done || (select_fill && fill_merge && fill_error)) && way_hit[way]) begin
        word[TAG_PENDING + int'(op_line)] = 1'b0;
      end

      tag_next[way] = word;
    end
  end

  // ==========================================================================
  // Mid-cycle registers
  // ==========================================================================
  // The memories write in mid cycle, and rd_out changes at that edge. What
  // the lookup still needs from its read is therefore registered at that
  // edge, and the stall decision and write-back take it from there in the
  // second half of the cycle.
  logic         mid_clock;
  logic         mid_hit;
  logic         mid_line_full;
  logic         mid_slot_owned;
  logic         mid_victim_ready;
  logic [3:0]   mid_victim_lines;
  // Synthesis would take the way for a state machine and recode it, so the
  // netlist would no longer hold the RTL's register bits.
  (* fsm_encoding = "none" *)
  logic [1:0]   mid_target_way;
  logic [255:0] mid_target_mask;
  logic [31:0]  mid_tag_next [4];
  logic [23:0]  mid_victim_tag;
  logic [255:0] mid_victim_mask;

  dce_clock_gate u_mid_gate (
    .clock       (clk_mem),
    .enable      (mem_phase_ctl),
    .test_enable (scan_en),
    .gated_clock (mid_clock)
  );

  always_ff @(posedge mid_clock) begin
    mid_hit          <= hit;
    mid_line_full    <= hit_line_full;
    mid_slot_owned   <= slot_owned;
    mid_victim_ready <= victim_ready;
    mid_victim_lines <= victim_lines;
    mid_target_way   <= target_way;
    mid_target_mask  <= target_mask;
    mid_victim_tag   <= victim_tag;
    mid_victim_mask  <= victim_mask;
    for (int way = 0; way < WAYS; way++) begin
      mid_tag_next[way] <= tag_next[way];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic host_read_merge;
  logic do_host;

  assign host_read_merge = !host_write && mid_hit && !mid_line_full;
  assign do_host         = host_unblocked && (host_write ? (mid_hit || mid_victim_ready) : (any_free || mid_line_full));
  assign host_take       = do_host;

  // ==========================================================================
  // Pending table updates
  // ==========================================================================
  // The eviction lines are qualified here only by the source and the tag
  // compare. The queue takes them only with request_write, and a pending
  // allocation only with host_take, so the stall decision stays off this path.
  logic       result_alloc_read;
  logic [3:0] evict_lines;
  logic       done_free;

  assign result_alloc_read = host_unblocked && !host_write && any_free && !mid_line_full;
  assign evict_lines       = {4{select_host && host_write && !mid_hit}} & mid_victim_lines;
  assign done_free         = select_done || fill_error || (!fill_merge && mid_slot_owned);

  assign lookup_done       = select_done || select_fill;
  assign lookup_done_entry = select_done ? done_entry : fill_entry;

  // ==========================================================================
  // Request to the channel queue
  // ==========================================================================
  // Only the write enable waits for the stall decision. The operation and
  // byte enables follow the selected source, because the queue takes them
  // only with the enable.
  assign request_channel     = op_line;
  assign request_address     = op_address[33:2];
  assign request_id          = select_fill ? fill_id : host_id;
  assign request_entry       = select_fill ? fill_entry : any_index;
  assign request_from_fill   = select_fill;
  assign request_evict_lines = evict_lines;
  assign request_evict_group = group_choice;

  always_comb begin
    request_write = do_host && !host_read_merge;
    request_op    = OP_READ_HIT;
    request_be    = '0;

    if (select_host) begin
      if (host_write) begin
        request_op = OP_WRITE;
        request_be = host_be;
      end else if (!mid_hit) begin
        request_op = OP_READ_MISS;
      end
    end

    if (select_fill) begin
      if (fill_merge && !fill_error) begin
        request_write = 1'b1;
        request_op    = OP_MERGE;
        request_be    = mid_target_mask[op_line*LINE_BYTES +: LINE_BYTES];
      end else if (!fill_merge && !mid_slot_owned) begin
        request_write = 1'b1;
        request_op    = OP_FILL;
      end
    end
  end

  // ==========================================================================
  // Allocation register
  // ==========================================================================
  // The decision comes too late in the cycle for the table's decode and
  // state update, so the allocation and the release of a finished lookup are
  // registered here and applied to the pending table one cycle later. The
  // table, and the eviction groups below, add the registered allocation to
  // what they show the next lookup.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      alloc_read  <= 1'b0;
      alloc_evict <= 4'b0000;
      lookup_free <= 1'b0;
    end else begin
      alloc_read  <= result_alloc_read;
      alloc_evict <= {4{host_take}} & evict_lines;
      lookup_free <= lookup_done && done_free;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (select_host) begin
      alloc_merge       <= host_read_merge;
      alloc_address     <= host_address;
      alloc_id          <= host_id;
      alloc_entry       <= any_index;
      alloc_evict_entry <= quarter_index;
      alloc_evict_group <= group_choice;
    end
    if (lookup_done) begin
      lookup_free_entry <= lookup_done_entry;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================
  logic       write_back_next;
  logic       write_back_valid_next;
  logic       write_back_mask_next;
  logic [7:0] write_back_set_next;

  assign write_back_next       = do_host || select_done || (select_fill && fill_merge && fill_error);
  assign write_back_valid_next = rst_n && (sweep_active || write_back_next);
  assign write_back_mask_next  = rst_n && (sweep_active || (do_host && host_write) || (select_done && mid_hit));
  assign write_back_set_next   = sweep_active ? sweep_set : op_set;

  // The write-back register is on clk_mem and loads at the edge that ends
  // the clk_ctl cycle, so that the memories' write-side inputs come from
  // clk_mem registers alone and every clk_ctl path into them is a read-side
  // one.
  logic write_back_clock;

  dce_clock_gate u_write_back_gate (
    .clock       (clk_mem),
    .enable      (!mem_phase_ctl),
    .test_enable (scan_en),
    .gated_clock (write_back_clock)
  );

  always_ff @(posedge write_back_clock) begin
    write_back_valid <= write_back_valid_next;
    write_back_mask  <= write_back_mask_next;
    write_back_set   <= write_back_set_next;
  end

  always_ff @(posedge write_back_clock) begin
    if (sweep_active) begin
      write_back_all   <= 1'b1;
      write_back_way   <= 2'd0;
      write_back_words <= '0;
    end else begin
      write_back_all   <= 1'b0;
      write_back_way   <= mid_target_way;
      write_back_words <= {mid_target_mask[255:128], mid_target_mask[127:0]};
    end
    for (int way = 0; way < WAYS; way++) begin
      write_back_tag[way] <= sweep_active ? 32'd0 : mid_tag_next[way];
    end
  end

  // The next lookup's bypass is decided here from the write-back register's
  // inputs, so that the first half starts from a register instead of a set
  // compare that fans out to every tag and mask mux.
  always_ff @(posedge clk_ctl) begin
    bypass      <= write_back_valid_next && write_back_set_next == next_address[9:2];
    bypass_mask <= write_back_valid_next && write_back_mask_next && write_back_set_next == next_address[9:2];
  end

  a_bypass_registered : assert property (@(posedge clk_mem) disable iff (!rst_n)
    mem_phase_ctl |-> bypass == (write_back_valid && write_back_set == op_set) && bypass_mask == (bypass && write_back_mask));

  // ==========================================================================
  // Eviction groups
  // ==========================================================================
  // A free group loads on every host write lookup, and becomes busy only
  // when that lookup evicts. A line stays busy until its far write is taken.
  // The sector and masks come from the mid-cycle registers. They are read
  // only while their group is busy, and a busy group never loads.
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic                       group_clock;
    logic [3:0]                 lines_q;
    logic [31:0]                sector_q;
    logic [3:0][LINE_BYTES-1:0] be_q;
    logic [3:0][ENTRY_BITS-1:0] entry_q;

    // An evicting lookup always finds the chosen group idle, because both
    // groups busy stalls it, so its lines are set one by one. They are set
    // from the allocation register, a cycle after the lookup, and shown
    // to that next lookup through staged_lines.
    logic [3:0] staged_lines;

    assign staged_lines = (alloc_evict_group == 1'(g)) ? alloc_evict : 4'b0000;

    always_ff @(posedge clk_ctl) begin
      if (!rst_n) begin
        lines_q <= 4'b0000;
      end else begin
        for (int line = 0; line < 4; line++) begin
          if (far_write_done && far_write_done_entry == entry_q[line]) begin
            lines_q[line] <= 1'b0;
          end
          if (staged_lines[line]) begin
            lines_q[line] <= 1'b1;
          end
        end
      end
    end

    dce_clock_gate u_gate (
      .clock       (clk_ctl),
      .enable      (host_valid && host_write && group_choice == 1'(g) && !group_busy[g]),
      .test_enable (scan_en),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      sector_q <= {mid_victim_tag, op_set};
      be_q     <= mid_victim_mask;
      entry_q  <= quarter_index;
    end

    assign group_lines[g]  = lines_q | staged_lines;
    assign group_busy[g]   = |group_lines[g];
    assign group_sector[g] = sector_q;
    assign group_be[g]     = be_q;
    assign group_entry[g]  = entry_q;
  end

endmodule
