// ============================================================================
// dce_controller_model.sv : Fatimar-DCE testbench subchannel controller model
// ============================================================================

`timescale 1ns/1ps

// Stores data and the metadata word per DRAM line. A read answers 24 clk_mem
// cycles after its command beat plus 0 to 8 more, so answers reorder, and a
// down credit goes back 4 cycles after each beat. Both ends restart their
// credits at every mem reset, while the stored lines survive it as DRAM does.
// A failed read still returns the stored line and metadata, so that a merged
// write-back or an eviction of it keeps the host's bytes, unless a directed
// case asks for the line inverted.

module dce_controller_model
  import dce_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  input  logic [63:0]  seed,

  input  logic         mc_dn_valid,
  input  logic [319:0] mc_dn_beat,
  input  logic [31:0]  mc_dn_mask,
  output logic         mc_dn_credit,

  output logic         mc_up_valid,
  output logic [319:0] mc_up_beat,
  input  logic         mc_up_credit
);

  localparam int READ_LATENCY = 24;
  localparam int CREDIT_DELAY = 4;
  localparam int DOWN_CREDITS = 16;
  localparam int UP_CREDITS   = 8;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [63:0] random_state = 64'd0;
  bit          seeded       = 1'b0;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  // ---------------------------------------------------------------------------
  // DRAM
  // ---------------------------------------------------------------------------
  logic [511:0] dram_data[logic [27:0]];
  logic [63:0]  dram_meta[logic [27:0]];

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [5:0]      id;
    logic [1:0]      status;
    logic [511:0]    data;
    logic [63:0]     meta;
    longint unsigned due;
    longint unsigned order;
  } read_t;

  read_t           reads[$];
  read_t           sending;
  longint unsigned credit_due[$];
  longint unsigned cycle         = 0;
  longint unsigned read_order    = 0;
  int unsigned     backlog       = 0;
  int unsigned     in_flight     = 0;
  int unsigned     credits       = UP_CREDITS;
  bit              in_write      = 1'b0;
  logic [255:0]    first_data    = '0;
  logic [31:0]     first_mask    = '0;
  logic [27:0]     write_line    = '0;
  bit              beat1_next    = 1'b0;
  bit              alternate     = 1'b0;
  bit              credit_out    = 1'b0;
  bit              up_valid_out  = 1'b0;
  logic [319:0]    up_beat_out   = '0;

  initial begin
    sending.id     = '0;
    sending.status = '0;
    sending.data   = '0;
    sending.meta   = '0;
    sending.due    = 0;
    sending.order  = 0;
    mc_dn_credit   = 1'b0;
    mc_up_valid    = 1'b0;
    mc_up_beat     = '0;
  end

  // ---------------------------------------------------------------------------
  // Down beats
  // ---------------------------------------------------------------------------
  task automatic take_write_data(logic [319:0] beat, logic [31:0] mask);
    logic [511:0] line_data;
    logic [63:0]  line_mask;
    logic [63:0]  meta;
    logic [511:0] stored;
    logic [33:0]  host_line;
    line_data = {beat[255:0], first_data};
    line_mask = {mask, first_mask};
    meta      = beat[319:256];
    stored    = dram_data.exists(write_line) ? dram_data[write_line] : '0;
    for (int i = 0; i < 64; i++)
      if (line_mask[i])
        stored[8*i +: 8] = line_data[8*i +: 8];
    if (traced({4'd0, write_line, CHANNEL[1:0]}))
      $display("TRACE %0.3f channel %0d DRAM write line %h meta %h mask %h data %h", $realtime, CHANNEL, write_line,
               meta, line_mask, line_data);
    dram_data[write_line] = stored;
    dram_meta[write_line] = meta;
    controller_lines[CHANNEL]++;
    if (meta[63:5] != '0)
      fail($sformatf("channel %0d write to DRAM line %h: metadata word %h has bits above the valid bit",
                     CHANNEL, write_line, meta));
    if (meta[4]) begin
      host_line = {meta[3:0], write_line, CHANNEL[1:0]};
      if (line_mask != '1)
        fail($sformatf("channel %0d write to DRAM line %h marks a partial line valid", CHANNEL, write_line));
      else if (line_data != dce_ref_model::far_read(host_line))
        fail($sformatf("channel %0d write to DRAM line %h marks valid a line that differs from far line %h",
                       CHANNEL, write_line, host_line));
    end
    if (record_down)
      down_events.push_back('{channel: CHANNEL[1:0], write: 1'b1, valid_bit: meta[4], full: (line_mask == '1),
                              dram_line: write_line, cycle: mem_cycle});
  endtask

  task automatic take_command(logic [319:0] beat, logic [31:0] mask);
    logic [1:0]  opcode;
    logic [27:0] dram_line;
    logic [29:0] location;
    read_t       read;
    int unsigned extra;
    bit          failed;
    opcode    = beat[257:256];
    dram_line = beat[291:264];
    if (beat[319:292] != '0)
      fail($sformatf("channel %0d command beat has nonzero bits above the address", CHANNEL));
    if (opcode == 2'b10) begin
      in_write   = 1'b1;
      first_data = beat[255:0];
      first_mask = mask;
      write_line = dram_line;
    end else if (opcode == 2'b01) begin
      if (beat[255:0] != '0 || mask != '0)
        fail($sformatf("channel %0d read command carries data or mask", CHANNEL));
      if (controller_alternate[CHANNEL]) begin
        extra     = alternate ? 8 : 0;
        alternate = !alternate;
      end else begin
        extra = (controller_extra_max == 0) ? 0 : next_random() % (controller_extra_max + 1);
      end
      // Error injection draws random numbers only while it is enabled, so
      // the other runs keep their sequences.
      location = {dram_line, CHANNEL[1:0]};
      failed   = 1'b0;
      if (controller_fail_reads.exists(location)) begin
        failed = 1'b1;
        controller_fail_reads[location]--;
        if (controller_fail_reads[location] == 0)
          controller_fail_reads.delete(location);
      end else if (controller_error_percent > 0) begin
        failed = (next_random() % 100) < controller_error_percent;
      end
      read.status = 2'b00;
      if (failed) begin
        read.status = 2'(1 + next_random() % 3);
        dram_error_count++;
        failed_accesses.push_back('{line: {4'd0, location}, care: {4'd0, {30{1'b1}}}, cycle: mem_cycle});
      end
      read.id    = beat[263:258];
      read.data  = dram_data.exists(dram_line) ? dram_data[dram_line] : '0;
      if (failed && controller_fail_invert)
        read.data = ~read.data;
      read.meta  = dram_meta.exists(dram_line) ? dram_meta[dram_line] : '0;
      read.due   = cycle + READ_LATENCY - 1 + extra;
      read.order = read_order++;
      if (traced({4'd0, dram_line, CHANNEL[1:0]}))
        $display("TRACE %0.3f channel %0d DRAM read line %h id %h status %0d meta %h data %h", $realtime, CHANNEL,
                 dram_line, read.id, read.status, read.meta, read.data);
      reads.push_back(read);
      if (record_down)
        down_events.push_back('{channel: CHANNEL[1:0], write: 1'b0, valid_bit: 1'b0, full: 1'b0,
                                dram_line: dram_line, cycle: mem_cycle});
    end else begin
      fail($sformatf("channel %0d down beat with opcode %b", CHANNEL, opcode));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per clk_mem edge
  // ---------------------------------------------------------------------------
  always @(posedge clk_mem) begin
    int pick;

    if (!seeded) begin
      random_state = seed ^ (64'hA4093822299F31D0 + CHANNEL);
      seeded       = 1'b1;
    end

    if (!rst_mem_n) begin
      reads.delete();
      credit_due.delete();
      backlog      = 0;
      in_flight    = 0;
      credits      = UP_CREDITS;
      in_write     = 1'b0;
      beat1_next   = 1'b0;
      credit_out   = 1'b0;
      up_valid_out = 1'b0;
    end else begin
      cycle++;

      // Beats; beat 1 of a write follows beat 0 directly
      if (in_write) begin
        in_write = 1'b0;
        if (!mc_dn_valid)
          fail($sformatf("channel %0d write beat 1 missing in the cycle after beat 0", CHANNEL));
        else
          take_write_data(mc_dn_beat, mc_dn_mask);
      end else if (mc_dn_valid) begin
        take_command(mc_dn_beat, mc_dn_mask);
      end
      if (mc_dn_valid) begin
        in_flight++;
        if (in_flight > DOWN_CREDITS)
          fail($sformatf("channel %0d down beat without a credit (%0d beats unanswered)", CHANNEL, in_flight));
        credit_due.push_back(cycle + CREDIT_DELAY - 1);
      end

      // Credit pulse that the block takes at this edge
      if (credit_out)
        in_flight--;

      // Up credits returned
      if (mc_up_credit) begin
        credits++;
        if (credits > UP_CREDITS)
          fail($sformatf("channel %0d returned more up credits than beats sent", CHANNEL));
      end

      // Down credits, one pulse per cycle
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        backlog++;
      end
      credit_out = 1'b0;
      if (backlog > 0 && !controller_withhold[CHANNEL]) begin
        credit_out = 1'b1;
        backlog--;
      end

      // Up beats: both beats of an answer on consecutive cycles
      up_valid_out = 1'b0;
      if (beat1_next) begin
        beat1_next   = 1'b0;
        up_valid_out = 1'b1;
        up_beat_out  = {sending.meta, sending.data[511:256]};
        credits--;
        controller_lines[CHANNEL]++;
      end else if (credits < 2) begin
        foreach (reads[i])
          if (reads[i].due <= cycle) begin
            credit_stalls[CHANNEL]++;
            break;
          end
      end else if (!controller_hold[CHANNEL] || controller_hold_pass[CHANNEL] > 0) begin
        pick = -1;
        foreach (reads[i])
          if (reads[i].due <= cycle && (pick < 0 || reads[i].due < reads[pick].due))
            pick = i;
        if (pick >= 0) begin
          sending = reads[pick];
          reads.delete(pick);
          if (controller_hold[CHANNEL]) begin
            controller_hold_pass[CHANNEL]--;
            controller_pass_cycle[CHANNEL] = mem_cycle;
          end
          foreach (reads[i])
            if (reads[i].order < sending.order) begin
              controller_reorders[CHANNEL]++;
              break;
            end
          up_valid_out = 1'b1;
          up_beat_out  = {56'd0, sending.status, sending.id, sending.data[255:0]};
          beat1_next   = 1'b1;
          credits--;
        end
      end
    end

    up_credits[CHANNEL]       = credits;
    down_in_flight[CHANNEL]   = in_flight;
    controller_busy[CHANNEL]  = reads.size() + beat1_next + credit_due.size() + backlog;
    controller_reads[CHANNEL] = reads.size();
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  always @(negedge clk_mem) begin
    mc_dn_credit <= credit_out;
    mc_up_valid  <= up_valid_out;
    mc_up_beat   <= up_beat_out;
  end

endmodule
