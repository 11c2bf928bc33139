// ============================================================================
// dce_gearbox_up.sv : Controller beats to lines, read slots, credits
// ============================================================================

module dce_gearbox_up
  import dce_pkg::*;
#(
  localparam int SLOT_BITS        = MC_ID_BITS - 1,
  localparam int MERGE_INDEX_BITS = (LINE_STAGES > 1) ? $clog2(LINE_STAGES) : 1
)
(
  input  logic                        clk_mem,
  input  logic                        mem_rst_n,
  input  logic                        mem_phase,
  input  logic                        clk_ctl,
  input  logic                        ctl_rst_n,
  input  logic                        test_enable,

  // Reset state seen in clk_mem
  output logic                        ctl_active,
  output logic                        generation,

  // Controller up link
  input  logic                        mc_up_valid,
  input  logic [BEAT_BITS-1:0]        mc_up_beat,
  output logic                        mc_up_credit,

  // Read issue (taken_line and read_issued from the down gearbox)
  input  logic                        taken_line,
  input  logic                        read_issued,
  input  logic [2:0]                  request_op,
  input  logic [3:0]                  request_tag,
  input  logic [HOST_ID_BITS-1:0]     request_id,
  input  logic [ENTRY_BITS-1:0]       request_entry,
  input  logic [MERGE_INDEX_BITS-1:0] merge_index,
  output logic                        slot_ready,
  output logic [SLOT_BITS-1:0]        slot_index,

  // Oldest returned line (clk_ctl reads it)
  output logic                        return_valid,
  output logic                        return_drop,
  output logic [2:0]                  return_op,
  output logic                        return_tag_match,
  output logic                        return_meta_valid,
  output logic                        return_error,
  output logic [HOST_ID_BITS-1:0]     return_id,
  output logic [ENTRY_BITS-1:0]       return_entry,
  output logic [MERGE_INDEX_BITS-1:0] return_merge_index,
  output logic [LINE_BITS-1:0]        return_data,
  input  logic                        return_consume,

  // Ring status
  output logic [5:0]                  outstanding_reads
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int UP_LINES         = UP_CREDITS / 2;
  localparam int UP_INDEX_BITS    = $clog2(UP_LINES);
  localparam int UP_COUNT_BITS    = $clog2(UP_LINES + 1);

  // ==========================================================================
  // clk_mem side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Phase flag
  // --------------------------------------------------------------------------
  logic [0:0] phase_flag;

  (* keep *) always_ff @(posedge clk_mem) phase_flag[0] <= mem_phase;

  // --------------------------------------------------------------------------
  // Controller id generation
  // --------------------------------------------------------------------------
  // The generation flips on each assertion of the ctl reset, seen through a
  // synchronizer because that reset asserts asynchronously to clk_mem.
  logic ctl_active_last;
  logic generation_flip;

  dce_sync #(
    .WIDTH (1)
  ) u_ctl_sync (
    .clock    (clk_mem),
    .data_in  (ctl_rst_n),
    .data_out (ctl_active)
  );

  // The flip is taken at a mid-cycle edge only, because it marks the entries
  // that the line side reads as stale.
  assign generation_flip = phase_flag[0] & ctl_active_last & ~ctl_active;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      ctl_active_last <= 1'b0;
      generation      <= 1'b0;
    end else if (phase_flag[0]) begin
      ctl_active_last <= ctl_active;
      generation      <= generation ^ generation_flip;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                 up_valid;
  logic [BEAT_BITS-1:0] up_beat;
  logic                 up_second;
  logic                 beat0_write;
  logic                 beat1_write;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      up_valid  <= 1'b0;
      up_second <= 1'b0;
    end else begin
      up_valid  <= mc_up_valid;
      up_second <= up_second ^ up_valid;
    end
  end

  always_ff @(posedge clk_mem) begin
    up_beat <= mc_up_beat;
  end

  assign beat0_write = up_valid & ~up_second;
  assign beat1_write = up_valid & up_second;

  // --------------------------------------------------------------------------
  // Read slot table (written in clk_ctl below)
  // --------------------------------------------------------------------------
  logic [MC_SLOTS-1:0]                        slot_busy;
  logic [MC_SLOTS-1:0][2:0]                   slot_op;
  logic [MC_SLOTS-1:0][3:0]                   slot_tag;
  logic [MC_SLOTS-1:0][HOST_ID_BITS-1:0]      slot_id;
  logic [MC_SLOTS-1:0][ENTRY_BITS-1:0]        slot_entry;
  logic [MC_SLOTS-1:0][MERGE_INDEX_BITS-1:0]  slot_merge_index;

  // --------------------------------------------------------------------------
  // Up buffer
  // --------------------------------------------------------------------------
  // UP_LINES whole lines, one per two up credits. Beat 0 looks up its slot and
  // checks the generation, beat 1 checks the metadata tag. Entries stay here
  // until the line side consumes them, so a ctl reset loses no credit.
  logic [UP_LINES-1:0][BEAT_DATA-1:0]        entry_first;
  logic [UP_LINES-1:0][BEAT_DATA-1:0]        entry_second;
  logic [UP_LINES-1:0]                       entry_stale;
  logic [UP_LINES-1:0]                       entry_busy;
  logic [UP_LINES-1:0][2:0]                  entry_op;
  logic [UP_LINES-1:0][HOST_ID_BITS-1:0]     entry_id;
  logic [UP_LINES-1:0][ENTRY_BITS-1:0]       entry_entry;
  logic [UP_LINES-1:0][MERGE_INDEX_BITS-1:0] entry_merge_index;
  logic [UP_LINES-1:0][SLOT_BITS-1:0]        entry_slot;
  logic [UP_LINES-1:0]                       entry_error;
  logic [UP_LINES-1:0]                       entry_tag_match;
  logic [UP_LINES-1:0]                       entry_meta_valid;

  logic [UP_INDEX_BITS-1:0] write_index;
  logic [UP_INDEX_BITS-1:0] read_index;
  logic [UP_COUNT_BITS-1:0] line_count;
  logic                     line_landed;
  logic                     pop_request;
  logic                     pop;
  logic                     credit_pulse;
  logic                     credit_second;

  logic [SLOT_BITS-1:0]     arrival_slot;
  logic                     arrival_stale;
  logic                     arrival_error;
  logic [3:0]               arrival_tag;
  logic                     arrival_meta_valid;

  assign arrival_slot       = up_beat[SB_RSP_ID_LSB +: SLOT_BITS];
  assign arrival_stale      = (up_beat[SB_RSP_ID_LSB + SLOT_BITS] != generation);
  assign arrival_error      = (up_beat[SB_STATUS_LSB +: 2] != 2'b00);
  assign arrival_tag        = up_beat[SB_TAG_LSB +: 4];
  assign arrival_meta_valid = up_beat[SB_VALID_BIT];

  // A pop requested in clk_ctl takes effect at the following mid-cycle edge.
  assign pop = phase_flag[0] & pop_request & (line_count != '0);

  // line_count is the number of lines the line side may read, and it changes
  // at mid-cycle edges only. A line that lands at a clk_ctl edge is held in
  // line_landed and counted at the next mid-cycle edge, so clk_ctl never
  // samples the count or an entry on the edge where it changes. Two lines
  // cannot land on consecutive edges.
  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      write_index   <= '0;
      read_index    <= '0;
      line_count    <= '0;
      line_landed   <= 1'b0;
      credit_pulse  <= 1'b0;
      credit_second <= 1'b0;
    end else begin
      if (beat1_write) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (phase_flag[0]) begin
        line_count  <= line_count + UP_COUNT_BITS'(line_landed | beat1_write) - UP_COUNT_BITS'(pop);
        line_landed <= 1'b0;
      end else begin
        line_landed <= beat1_write;
      end
      credit_pulse  <= pop | credit_second;
      credit_second <= pop;
    end
  end

  assign mc_up_credit = credit_pulse & mem_rst_n;

  // As for mc_dn_valid: the release of mem_rst_n reaches the pin untimed for
  // hold, so the credit register must be clear when it releases.
  a_credit_clear_at_release : assert property (@(posedge clk_mem) $rose(mem_rst_n) |-> !credit_pulse);

  // Entries that are in the buffer when the generation flips are stale too.
  always_ff @(posedge clk_mem) begin
    for (int line = 0; line < UP_LINES; line++) begin
      if (generation_flip) begin
        entry_stale[line] <= 1'b1;
      end else if (beat0_write && (write_index == UP_INDEX_BITS'(line))) begin
        entry_stale[line] <= arrival_stale;
      end
    end
  end

  logic [UP_LINES-1:0] first_load;
  logic [UP_LINES-1:0] second_load;
  logic [UP_LINES-1:0] first_clock;
  logic [UP_LINES-1:0] second_clock;

  for (genvar line = 0; line < UP_LINES; line++) begin : g_entry
    assign first_load[line]  = beat0_write & (write_index == UP_INDEX_BITS'(line));
    assign second_load[line] = beat1_write & (write_index == UP_INDEX_BITS'(line));

    dce_clock_gate u_first_gate (
      .clock       (clk_mem),
      .enable      (first_load[line]),
      .test_enable (test_enable),
      .gated_clock (first_clock[line])
    );

    dce_clock_gate u_second_gate (
      .clock       (clk_mem),
      .enable      (second_load[line]),
      .test_enable (test_enable),
      .gated_clock (second_clock[line])
    );

    logic [BEAT_DATA-1:0]        first_data;
    logic                        busy;
    logic [2:0]                  op;
    logic [3:0]                  tag;
    logic [HOST_ID_BITS-1:0]     id;
    logic [ENTRY_BITS-1:0]       entry;
    logic [MERGE_INDEX_BITS-1:0] merge;
    logic [SLOT_BITS-1:0]        slot;
    logic                        error;
    logic [BEAT_DATA-1:0]        second_data;
    logic                        tag_match;
    logic                        meta_valid;

    always_ff @(posedge first_clock[line]) begin
      first_data <= up_beat[BEAT_DATA-1:0];
      busy       <= slot_busy[arrival_slot];
      op         <= slot_op[arrival_slot];
      tag        <= slot_tag[arrival_slot];
      id         <= slot_id[arrival_slot];
      entry      <= slot_entry[arrival_slot];
      merge      <= slot_merge_index[arrival_slot];
      slot       <= arrival_slot;
      error      <= arrival_error;
    end

    always_ff @(posedge second_clock[line]) begin
      second_data <= up_beat[BEAT_DATA-1:0];
      tag_match   <= (arrival_tag == tag);
      meta_valid  <= arrival_meta_valid;
    end

    assign entry_first[line]       = first_data;
    assign entry_busy[line]        = busy;
    assign entry_op[line]          = op;
    assign entry_id[line]          = id;
    assign entry_entry[line]       = entry;
    assign entry_merge_index[line] = merge;
    assign entry_slot[line]        = slot;
    assign entry_error[line]       = error;
    assign entry_second[line]      = second_data;
    assign entry_tag_match[line]   = tag_match;
    assign entry_meta_valid[line]  = meta_valid;
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  logic [5:0] outstanding;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(read_issued) - 6'(beat1_write);
    end
  end

  assign outstanding_reads = outstanding;

  // --------------------------------------------------------------------------
  // Oldest line
  // --------------------------------------------------------------------------
  assign return_valid       = (line_count != '0);
  assign return_drop        = entry_stale[read_index] | ~entry_busy[read_index];
  assign return_op          = entry_op[read_index];
  assign return_tag_match   = entry_tag_match[read_index];
  assign return_meta_valid  = entry_meta_valid[read_index];
  assign return_error       = entry_error[read_index];
  assign return_id          = entry_id[read_index];
  assign return_entry       = entry_entry[read_index];
  assign return_merge_index = entry_merge_index[read_index];
  assign return_data        = {entry_second[read_index], entry_first[read_index]};

  // ==========================================================================
  // clk_ctl side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Slot allocation and release
  // --------------------------------------------------------------------------
  logic                 allocate;
  logic                 release_slot;
  logic [SLOT_BITS-1:0] release_index;
  logic [MC_SLOTS-1:0]  candidates;
  logic                 offer_found;
  logic [SLOT_BITS-1:0] offer_next;

  assign allocate      = taken_line & (request_op != OP_WRITE) & (request_op != OP_FILL);
  assign release_slot  = return_consume & ~return_drop;
  assign release_index = entry_slot[read_index];

  // Lowest free slot other than the one on offer
  always_comb begin
    candidates = ~slot_busy;
    if (slot_ready) begin
      candidates[slot_index] = 1'b0;
    end
  end

  always_comb begin
    offer_found = 1'b0;
    offer_next  = '0;
    for (int slot = MC_SLOTS - 1; slot >= 0; slot--) begin
      if (candidates[slot]) begin
        offer_found = 1'b1;
        offer_next  = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (!ctl_rst_n) begin
      slot_busy   <= '0;
      slot_ready  <= 1'b0;
      slot_index  <= '0;
      pop_request <= 1'b0;
    end else begin
      for (int slot = 0; slot < MC_SLOTS; slot++) begin
        if (allocate && (slot_index == SLOT_BITS'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (release_slot && (release_index == SLOT_BITS'(slot))) begin
          slot_busy[slot] <= 1'b0;
        end
      end
      if (allocate || !slot_ready) begin
        slot_ready <= offer_found;
        slot_index <= offer_next;
      end
      pop_request <= return_consume;
    end
  end

  logic [MC_SLOTS-1:0] slot_load;
  logic [MC_SLOTS-1:0] slot_clock;

  for (genvar slot = 0; slot < MC_SLOTS; slot++) begin : g_slot
    assign slot_load[slot] = allocate & (slot_index == SLOT_BITS'(slot));

    dce_clock_gate u_slot_gate (
      .clock       (clk_ctl),
      .enable      (slot_load[slot]),
      .test_enable (test_enable),
      .gated_clock (slot_clock[slot])
    );

    logic [2:0]                  op;
    logic [3:0]                  tag;
    logic [HOST_ID_BITS-1:0]     id;
    logic [ENTRY_BITS-1:0]       entry;
    logic [MERGE_INDEX_BITS-1:0] merge;

    always_ff @(posedge slot_clock[slot]) begin
      op    <= request_op;
      tag   <= request_tag;
      id    <= request_id;
      entry <= request_entry;
      merge <= merge_index;
    end

    assign slot_op[slot]          = op;
    assign slot_tag[slot]         = tag;
    assign slot_id[slot]          = id;
    assign slot_entry[slot]       = entry;
    assign slot_merge_index[slot] = merge;
  end

endmodule
