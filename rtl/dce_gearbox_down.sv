// ============================================================================
// dce_gearbox_down.sv : Lines to controller beats, masks and credits
// ============================================================================

module dce_gearbox_down
  import dce_pkg::*;
(
  input  logic                  clk_mem,
  input  logic                  mem_rst_n,
  input  logic                  mem_phase,
  input  logic                  test_enable,
  input  logic                  ctl_active,
  input  logic                  generation,

  // Oldest line request (clk_ctl)
  input  logic                  request_valid,
  input  logic [2:0]            request_op,
  input  logic [31:0]           request_addr,
  input  logic [LINE_BITS-1:0]  request_data,
  input  logic [LINE_BYTES-1:0] request_be,

  // Resources a request needs (clk_ctl)
  input  logic                  slot_ready,
  input  logic [MC_ID_BITS-2:0] slot_index,
  input  logic                  merge_ready,
  input  logic                  completion_ready,

  // Merged line write-back (clk_ctl)
  input  logic                  writeback_valid,
  input  logic [31:0]           writeback_addr,
  input  logic [LINE_BITS-1:0]  writeback_data,

  // Issue results, held over the clk_ctl edge
  output logic                  taken_line,
  output logic                  taken_writeback,
  output logic                  read_issued,
  output logic [4:0]            down_credits,

  // Controller down link
  output logic                  mc_dn_valid,
  output logic [BEAT_BITS-1:0]  mc_dn_beat,
  output logic [BEAT_BYTES-1:0] mc_dn_mask,
  input  logic                  mc_dn_credit
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WORD_BITS    = BEAT_BITS + BEAT_BYTES;
  localparam int PHASE_LOADS  = 44;
  localparam int DATA_COPIES  = (WORD_BITS + PHASE_LOADS - 1) / PHASE_LOADS;
  localparam int PHASE_COPIES = DATA_COPIES + 1;
  localparam int CONTROL_COPY = DATA_COPIES;
  localparam int CREDIT_BITS  = $clog2(DN_CREDITS + 1);
  localparam int SIDE_BITS    = BEAT_BITS - BEAT_DATA;

  localparam logic [CREDIT_BITS-1:0] CREDITS_RESET = CREDIT_BITS'(DN_CREDITS);

  // --------------------------------------------------------------------------
  // Phase flag copies
  // --------------------------------------------------------------------------
  // Each copy is high in the first clk_mem cycle of every clk_ctl cycle and
  // drives at most 44 beat bits. The keep attribute stops synthesis from
  // merging the copies back into one register.
  logic [PHASE_COPIES-1:0] phase_flag;

  for (genvar copy = 0; copy < PHASE_COPIES; copy++) begin : g_phase_flag
    (* keep *) always_ff @(posedge clk_mem) phase_flag[copy] <= mem_phase;
  end

  // --------------------------------------------------------------------------
  // Candidate for this clk_ctl cycle
  // --------------------------------------------------------------------------
  // A pending write-back goes ahead of new requests, so merge entries drain
  // without waiting behind the request queue.
  logic                   request_write;
  logic                   request_fill;
  logic                   request_needs_merge;
  logic                   request_ok;
  logic                   candidate_valid;
  logic                   candidate_write;
  logic [31:0]            candidate_addr;
  logic [LINE_BITS-1:0]   candidate_data;
  logic [LINE_BYTES-1:0]  candidate_mask;
  logic                   candidate_meta_valid;
  logic [MC_ID_BITS-2:0]  candidate_slot;
  logic [1:0]             candidate_opcode;

  assign request_fill        = (request_op == OP_FILL);
  assign request_write       = (request_op == OP_WRITE) | request_fill;
  assign request_needs_merge = (request_op == OP_MERGE) | (request_op == OP_EVICT);

  always_comb begin
    if (request_write) begin
      request_ok = request_valid & completion_ready;
    end else begin
      request_ok = request_valid & slot_ready & (merge_ready | ~request_needs_merge);
    end
  end

  assign candidate_valid      = writeback_valid | request_ok;
  assign candidate_write      = writeback_valid | request_write;
  assign candidate_addr       = writeback_valid ? writeback_addr : request_addr;
  assign candidate_data       = writeback_valid ? writeback_data : request_data;
  assign candidate_mask       = (writeback_valid | request_fill) ? '1 : request_be;
  assign candidate_meta_valid = ~writeback_valid & request_fill;
  assign candidate_slot       = candidate_write ? '0 : slot_index;
  assign candidate_opcode     = candidate_write ? MC_OP_WRITE : MC_OP_READ;

  // --------------------------------------------------------------------------
  // Credits and issue
  // --------------------------------------------------------------------------
  // A write reserves both beat credits before beat 0 leaves, so its beats go
  // out on consecutive cycles.
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_return;
  logic                   credit_ok;
  logic                   go;
  logic                   second_beat;
  logic                   down_valid;
  logic [CREDIT_BITS-1:0] credit_spend;

  assign credit_ok    = candidate_write ? (credits >= CREDIT_BITS'(2)) : (credits != '0);
  assign go           = phase_flag[CONTROL_COPY] & ctl_active & candidate_valid & credit_ok;
  assign credit_spend = go ? (candidate_write ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDITS_RESET;
    end else begin
      credit_return <= mc_dn_credit;
      credits       <= credits - credit_spend + CREDIT_BITS'(credit_return);
    end
  end

  // The taken flags are set at the mid-cycle edge and held over the next
  // clk_ctl edge, so the line side samples a stable value there.
  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      second_beat     <= 1'b0;
      down_valid      <= 1'b0;
      taken_line      <= 1'b0;
      taken_writeback <= 1'b0;
      read_issued     <= 1'b0;
    end else begin
      second_beat <= go & candidate_write;
      down_valid  <= go | second_beat;
      read_issued <= go & ~candidate_write;
      if (phase_flag[CONTROL_COPY]) begin
        taken_line      <= go & ~writeback_valid;
        taken_writeback <= go & writeback_valid;
      end
    end
  end

  assign down_credits = 5'(credits);

  // --------------------------------------------------------------------------
  // Beat words
  // --------------------------------------------------------------------------
  logic [SIDE_BITS-1:0] command_word;
  logic [SIDE_BITS-1:0] metadata_word;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic [WORD_BITS-1:0] word_next;
  logic [WORD_BITS-1:0] down_word;

  assign command_word  = (SIDE_BITS'(candidate_opcode)               << (SB_OPCODE_LSB - BEAT_DATA))
                       | (SIDE_BITS'({generation, candidate_slot}) << (SB_ID_LSB - BEAT_DATA))
                       | (SIDE_BITS'(candidate_addr[27:0])         << (SB_ADDR_LSB - BEAT_DATA));
  assign metadata_word = (SIDE_BITS'(candidate_addr[31:28])        << (SB_TAG_LSB - BEAT_DATA))
                       | (SIDE_BITS'(candidate_meta_valid)         << (SB_VALID_BIT - BEAT_DATA));

  assign first_word[BEAT_DATA-1:0]          = candidate_write ? candidate_data[BEAT_DATA-1:0] : '0;
  assign first_word[BEAT_BITS-1:BEAT_DATA]  = command_word;
  assign first_word[WORD_BITS-1:BEAT_BITS]  = candidate_write ? candidate_mask[BEAT_BYTES-1:0] : '0;
  assign second_word[BEAT_DATA-1:0]         = candidate_data[LINE_BITS-1:BEAT_DATA];
  assign second_word[BEAT_BITS-1:BEAT_DATA] = metadata_word;
  assign second_word[WORD_BITS-1:BEAT_BITS] = candidate_mask[LINE_BYTES-1:BEAT_BYTES];

  // Beat 0 is loaded at the mid-cycle edge and beat 1 at the clk_ctl edge.
  always_comb begin
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      word_next[bit_index] = phase_flag[bit_index / PHASE_LOADS] ? first_word[bit_index] : second_word[bit_index];
    end
  end

  // --------------------------------------------------------------------------
  // Controller port registers
  // --------------------------------------------------------------------------
  // The data register loads only when a beat leaves, so an idle link keeps
  // its last beat instead of swapping halves every cycle.
  logic down_load;
  logic down_clock;

  assign down_load = go | second_beat;

  dce_clock_gate u_down_gate (
    .clock       (clk_mem),
    .enable      (down_load),
    .test_enable (test_enable),
    .gated_clock (down_clock)
  );

  always_ff @(posedge down_clock) begin
    down_word <= word_next;
  end

  assign mc_dn_valid = down_valid & mem_rst_n;

  // The constraints bound mem_rst_n to mc_dn_valid without a hold check. That
  // holds only because the register is already clear when the reset releases.
  a_valid_clear_at_release : assert property (@(posedge clk_mem) $rose(mem_rst_n) |-> !down_valid);
  assign mc_dn_beat  = down_word[BEAT_BITS-1:0];
  assign mc_dn_mask  = down_word[WORD_BITS-1:BEAT_BITS];

endmodule
