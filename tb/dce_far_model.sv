// ============================================================================
// dce_far_model.sv : Fatimar-DCE testbench far memory model
// ============================================================================

`timescale 1ns/1ps

// The far port is on clk_far. phase_far is high in the first clk_mem cycle of
// each clk_far cycle, so the clk_mem rising edge that ends the third cycle
// after one with phase_far high is a clk_far rising edge. Writes are posted:
// far memory takes them at the handshake and answers only reads. A read
// answered with far_rsp_error carries the inverted line, so a fill or merge
// made from it shows in the data.

module dce_far_model
  import dce_tb_pkg::*;
(
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  input  logic         rst_far_n,
  input  logic         phase_far,
  input  logic [63:0]  seed,

  input  logic         far_req_valid,
  output logic         far_req_ready,
  input  logic [33:0]  far_req_addr,
  input  logic [511:0] far_req_data,
  input  logic [63:0]  far_req_be,
  input  logic [7:0]   far_req_id,
  input  logic         far_req_write,

  output logic         far_rsp_valid,
  input  logic         far_rsp_ready,
  output logic [511:0] far_rsp_data,
  output logic [7:0]   far_rsp_id,
  output logic         far_rsp_error
);

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [63:0] random_state = 64'd0;
  bit          seeded       = 1'b0;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [33:0]     line;
    logic [7:0]      id;
    logic [511:0]    data;
    bit              error;
    longint unsigned due;
    longint unsigned accept_cycle;
  } read_t;

  read_t           reads[$];
  read_t           offer;
  bit              offer_valid  = 1'b0;
  bit              ready_out    = 1'b0;
  int unsigned     phase_count  = 0;
  longint unsigned far_cycle    = 0;
  bit              in_reset     = 1'b0;
  bit              held_valid   = 1'b0;
  logic [33:0]     held_addr    = '0;
  logic [511:0]    held_data    = '0;
  logic [63:0]     held_be      = '0;
  logic [7:0]      held_id      = '0;
  logic            held_write   = 1'b0;

  initial begin
    offer.line         = '0;
    offer.id           = '0;
    offer.data         = '0;
    offer.error        = 1'b0;
    offer.due          = 0;
    offer.accept_cycle = 0;
    far_req_ready      = 1'b0;
    far_rsp_valid      = 1'b0;
    far_rsp_data       = '0;
    far_rsp_id         = '0;
    far_rsp_error      = 1'b0;
  end

  function automatic bit id_in_flight(logic [7:0] id);
    if (offer_valid && offer.id == id)
      return 1'b1;
    foreach (reads[i])
      if (reads[i].id == id)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Per clk_mem edge
  // ---------------------------------------------------------------------------
  always @(posedge clk_mem) begin
    bit          far_edge;
    int          mismatch;
    read_t       read;
    int unsigned due_count;
    int unsigned pick;

    if (!seeded) begin
      random_state = seed ^ 64'h13198A2E03707344;
      seeded       = 1'b1;
    end

    if (phase_far) begin
      phase_count = 0;
      far_edge    = 1'b0;
    end else begin
      phase_count++;
      far_edge = (phase_count == 3);
    end

    // A far reset abandons every read that the block has not taken back
    if (!rst_mem_n || !rst_far_n) begin
      if (!in_reset) begin
        if (offer_valid)
          lost_fetches.push_back('{line: offer.line, cycle: offer.accept_cycle});
        foreach (reads[i])
          lost_fetches.push_back('{line: reads[i].line, cycle: reads[i].accept_cycle});
        held_valid = 1'b0;
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
    end

    if (far_edge) begin
      far_cycle++;

      // Request handshake; an unaccepted request must hold
      if (held_valid && !in_reset) begin
        if (!far_req_valid)
          fail($sformatf("far request line %h withdrawn before it was accepted", held_addr));
        else if (far_req_addr != held_addr || far_req_data != held_data || far_req_be != held_be ||
                 far_req_id != held_id || far_req_write != held_write)
          fail($sformatf("far request line %h changed before it was accepted", held_addr));
      end
      held_valid = 1'b0;
      if (far_req_valid && !in_reset) begin
        if (ready_out) begin
          if (record_far)
            far_events.push_back('{write: far_req_write, line: far_req_addr, id: far_req_id, cycle: mem_cycle});
          if (traced(far_req_addr))
            $display("TRACE %0.3f far %s id %h line %h be %h data %h", $realtime, far_req_write ? "write" : "read",
                     far_req_id, far_req_addr, far_req_be, far_req_data);
          if (far_req_write) begin
            far_write_count++;
            mismatch = dce_ref_model::far_write_mismatch(far_req_addr, far_req_data, far_req_be);
            if (mismatch >= 0)
              fail($sformatf("far write line %h byte %0d is %h, host value %h", far_req_addr, mismatch,
                             far_req_data[8*mismatch +: 8],
                             dce_ref_model::host_value(far_req_addr) >> (8*mismatch) & 512'hFF));
            dce_ref_model::far_write(far_req_addr, far_req_data, far_req_be);
          end else begin
            far_read_count++;
            if (id_in_flight(far_req_id))
              fail($sformatf("far read id %h issued while a read with that id is outstanding", far_req_id));
            far_last_read_id  = far_req_id;
            read.line         = far_req_addr;
            read.id           = far_req_id;
            read.data         = dce_ref_model::far_read(far_req_addr);
            read.error        = 1'b0;
            if (far_fail_reads.exists(far_req_addr)) begin
              read.error = 1'b1;
              far_fail_reads[far_req_addr]--;
              if (far_fail_reads[far_req_addr] == 0)
                far_fail_reads.delete(far_req_addr);
            end else if (far_error_percent > 0) begin
              read.error = chance(far_error_percent);
            end
            if (read.error) begin
              read.data = ~read.data;
              far_error_count++;
              failed_accesses.push_back('{line: far_req_addr, care: '1, cycle: mem_cycle});
            end
            read.due          = far_cycle + far_latency_min +
                                next_random() % (far_latency_max - far_latency_min + 1);
            read.accept_cycle = mem_cycle;
            reads.push_back(read);
            if (reads.size() + offer_valid > far_pending_max)
              far_pending_max = reads.size() + offer_valid;
          end
        end else begin
          held_valid = 1'b1;
          held_addr  = far_req_addr;
          held_data  = far_req_data;
          held_be    = far_req_be;
          held_id    = far_req_id;
          held_write = far_req_write;
        end
      end

      far_write_offered = held_valid && held_write;
      far_offered_id    = held_id;

      // Response handshake; far memory keeps its reads through the block's resets
      if (offer_valid && far_rsp_ready && !in_reset) begin
        if (traced(offer.line))
          $display("TRACE %0.3f far response id %h line %h error %0d data %h", $realtime, offer.id, offer.line,
                   offer.error, offer.data);
        offer_valid = 1'b0;
      end

      // Next response, any due read, so that responses reorder
      if (!offer_valid && !far_hold && chance(far_valid_percent)) begin
        due_count = 0;
        foreach (reads[i])
          if (reads[i].due <= far_cycle)
            due_count++;
        if (due_count > 0) begin
          pick = far_in_order ? 0 : next_random() % due_count;
          for (int i = 0; i < reads.size() && !offer_valid; i++)
            if (reads[i].due <= far_cycle) begin
              if (pick == 0) begin
                offer       = reads[i];
                offer_valid = 1'b1;
                reads.delete(i);
              end else begin
                pick--;
              end
            end
        end
      end
      ready_out = chance(far_ready_percent);
    end
    far_pending_now = reads.size() + offer_valid;
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  always @(negedge clk_mem) begin
    far_req_ready <= ready_out;
    far_rsp_valid <= offer_valid;
    far_rsp_data  <= offer.data;
    far_rsp_id    <= offer.id;
    far_rsp_error <= offer.error;
  end

endmodule
