// ============================================================================
// dce_host_driver.sv : Fatimar-DCE testbench host port driver and checker
// ============================================================================

`timescale 1ns/1ps

// The host port is on clk_ctl, which only the design has. phase_ctl is high in
// the first clk_mem cycle of each clk_ctl cycle, so a clk_mem rising edge that
// ends a cycle with phase_ctl low, after one with it high, is a clk_ctl rising
// edge. Both sides sample there. Inputs change at the following clk_mem
// falling edge, well clear of any clk_ctl edge.

module dce_host_driver
  import dce_tb_pkg::*;
(
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  input  logic         rst_ctl_n,
  input  logic         rst_far_n,
  input  logic         phase_ctl,
  input  logic [63:0]  seed,

  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [33:0]  host_req_addr,
  output logic [511:0] host_req_data,
  output logic [63:0]  host_req_be,
  output logic [7:0]   host_req_id,
  output logic         host_req_write,

  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [511:0] host_rsp_data,
  input  logic [7:0]   host_rsp_id,
  input  logic         host_rsp_write,
  input  logic         host_rsp_error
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
  // Outstanding requests, by id
  // ---------------------------------------------------------------------------
  typedef struct {
    bit              busy;
    bit              write;
    logic [33:0]     line;
    logic [511:0]    expected;
    bit              error_allowed;
    bit              must_error;
    longint unsigned accept_cycle;
    logic [15:0]     tag;
  } entry_t;

  entry_t table_entry[256];

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------
  logic            phase_last    = 1'b0;
  bit              offer_valid   = 1'b0;
  host_request_t   offer         = '0;
  logic [7:0]      offer_id      = 8'd0;
  bit              ready_out     = 1'b0;
  bit              in_reset      = 1'b0;
  bit              in_far_reset  = 1'b0;
  bit              held_valid    = 1'b0;
  logic [511:0]    held_data     = '0;
  logic [7:0]      held_id       = 8'd0;
  logic            held_write    = 1'b0;
  logic            held_error    = 1'b0;
  bit              sweep_check   = 1'b0;
  int unsigned     since_release = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      table_entry[i].busy          = 1'b0;
      table_entry[i].write         = 1'b0;
      table_entry[i].line          = '0;
      table_entry[i].expected      = '0;
      table_entry[i].error_allowed = 1'b0;
      table_entry[i].must_error    = 1'b0;
      table_entry[i].accept_cycle  = 0;
      table_entry[i].tag           = '0;
    end
    host_req_valid = 1'b0;
    host_req_addr  = '0;
    host_req_data  = '0;
    host_req_be    = '0;
    host_req_id    = '0;
    host_req_write = 1'b0;
    host_rsp_ready = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Request generation
  // ---------------------------------------------------------------------------
  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = next_random();
    return value;
  endfunction

  function automatic logic [63:0] random_enables();
    logic [63:0]  value;
    int unsigned  first;
    int unsigned  length;
    if (!chance(partial_percent))
      return '1;
    case (next_random() % 4)
      0: value = {next_random(), next_random()};
      1: begin
        first  = next_random() % 64;
        length = 1 + next_random() % 16;
        value  = '0;
        for (int i = 0; i < 64; i++)
          if (i >= first && i < first + length)
            value[i] = 1'b1;
      end
      2: value = 64'd1 << (next_random() % 64);
      default: value = 64'hFF << (8 * (next_random() % 8));
    endcase
    return value;
  endfunction

  function automatic host_request_t random_request();
    host_request_t request;
    int unsigned   channel;
    if (line_pool.size() > 0) begin
      request.line = line_pool[next_random() % line_pool.size()];
    end else begin
      channel      = (channel_only >= 0) ? channel_only : next_random() % 4;
      request.line = make_line(next_random() % tag_count, slot_first + next_random() % slot_count,
                               set_first + next_random() % set_count, channel);
    end
    if (run_reads + run_writes > 0) begin
      request.write = (run_position >= run_reads);
      run_position  = (run_position + 1) % (run_reads + run_writes);
    end else begin
      request.write = chance(write_percent);
    end
    request.data  = random_line_data();
    request.be    = request.write ? random_enables() : {next_random(), next_random()};
    request.tag   = '0;
    return request;
  endfunction

  function automatic int free_id();
    int unsigned start;
    start = next_random() % 256;
    for (int k = 0; k < 256; k++)
      if (!table_entry[(start + k) % 256].busy)
        return (start + k) % 256;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Response check
  // ---------------------------------------------------------------------------
  task automatic check_response();
    int unsigned id;
    int          first;
    id = host_rsp_id;
    if (!table_entry[id].busy) begin
      fail($sformatf("host response with id %0d, which has no request outstanding", id));
      return;
    end
    if (host_rsp_write != table_entry[id].write)
      fail($sformatf("host response id %0d: write flag %0d for a %s", id, host_rsp_write,
                     table_entry[id].write ? "write" : "read"));
    if (table_entry[id].write) begin
      if (host_rsp_error)
        fail($sformatf("write completion id %0d line %h with error", id, table_entry[id].line));
      if (host_rsp_data != '0)
        fail($sformatf("write completion id %0d carries nonzero data", id));
    end else if (host_rsp_error) begin
      read_error_count++;
      if (!table_entry[id].error_allowed)
        fail($sformatf("read id %0d line %h completed with error, with no far reset or failed access while outstanding",
                       id, table_entry[id].line));
    end else begin
      if (table_entry[id].must_error)
        fail($sformatf("read id %0d line %h completed without error, though its fetch or DRAM read failed",
                       id, table_entry[id].line));
      if (host_rsp_data != table_entry[id].expected) begin
        first = -1;
        for (int i = 63; i >= 0; i--)
          if (host_rsp_data[8*i +: 8] != table_entry[id].expected[8*i +: 8])
            first = i;
        fail($sformatf("read id %0d line %h: byte %0d is %h, expected %h (far %h, written %0d)",
                       id, table_entry[id].line, first, host_rsp_data[8*first +: 8],
                       table_entry[id].expected[8*first +: 8],
                       dce_ref_model::far_read(table_entry[id].line) >> (8*first) & 512'hFF,
                       dce_ref_model::written_mask.exists(table_entry[id].line) ?
                         dce_ref_model::written_mask[table_entry[id].line][first] : 1'b0));
      end
    end
    if (traced(table_entry[id].line))
      $display("TRACE %0.3f host response id %0d line %h error %0d data %h", $realtime, id, table_entry[id].line,
               host_rsp_error, host_rsp_data);
    if (table_entry[id].tag != 0) begin
      tag_done[table_entry[id].tag]  = mem_cycle;
      tag_error[table_entry[id].tag] = host_rsp_error;
    end
    table_entry[id].busy = 1'b0;
    outstanding--;
    response_count++;
    last_response = mem_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Requests outstanding at a tracker reset are abandoned and dirty bytes lost
  task automatic abandon_all();
    for (int i = 0; i < 256; i++)
      table_entry[i].busy = 1'b0;
    outstanding = 0;
    held_valid  = 1'b0;
    dce_ref_model::host_reset();
  endtask

  // A read whose fetch far memory had taken before a far reset must fail
  task automatic mark_lost_fetches();
    lost_fetch_t lost;
    int          chosen;
    while (lost_fetches.size() > 0) begin
      lost   = lost_fetches.pop_front();
      chosen = -1;
      for (int i = 0; i < 256; i++)
        if (table_entry[i].busy && !table_entry[i].write && table_entry[i].line == lost.line &&
            table_entry[i].accept_cycle < lost.cycle)
          if (chosen < 0 || table_entry[i].accept_cycle < table_entry[chosen].accept_cycle)
            chosen = i;
      if (chosen >= 0)
        table_entry[chosen].must_error = 1'b1;
    end
  endtask

  // A failed DRAM or far read allows an error on every host read of its line
  // that was outstanding then. Directed cases state the exact outcome instead.
  task automatic mark_failed_accesses();
    failed_access_t failed;
    while (failed_accesses.size() > 0) begin
      failed = failed_accesses.pop_front();
      for (int i = 0; i < 256; i++)
        if (table_entry[i].busy && !table_entry[i].write && table_entry[i].accept_cycle <= failed.cycle &&
            (table_entry[i].line & failed.care) == (failed.line & failed.care) &&
            !tag_expect_error.exists(table_entry[i].tag))
          table_entry[i].error_allowed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Per clk_mem edge
  // ---------------------------------------------------------------------------
  always @(posedge clk_mem) begin
    bit ctl_edge;
    int id;

    if (!seeded) begin
      random_state = seed ^ 64'h243F6A8885A308D3;
      seeded       = 1'b1;
    end

    ctl_edge   = (phase_last == 1'b1) && (phase_ctl == 1'b0);
    phase_last = phase_ctl;

    if (!rst_mem_n || !rst_ctl_n) begin
      if (!in_reset)
        abandon_all();
      in_reset = 1'b1;
    end else begin
      if (in_reset) begin
        sweep_check   = 1'b1;
        since_release = 0;
      end
      in_reset = 1'b0;
    end

    if (!rst_mem_n || !rst_far_n) begin
      if (!in_far_reset)
        for (int i = 0; i < 256; i++)
          if (table_entry[i].busy)
            table_entry[i].error_allowed = 1'b1;
      in_far_reset = 1'b1;
    end else begin
      in_far_reset = 1'b0;
    end

    mark_lost_fetches();
    mark_failed_accesses();

    if (ctl_edge) begin
      ctl_cycle <= ctl_cycle + 1;

      // host_req_ready stays low through the 256-cycle tracker sweep
      if (sweep_check) begin
        since_release++;
        if (host_req_ready) begin
          if (since_release <= 256)
            fail($sformatf("host_req_ready high %0d clk_ctl cycles after a reset, inside the tracker sweep",
                           since_release));
          ready_delay = since_release;
          sweep_check = 1'b0;
        end else if (since_release > 1024) begin
          fail("host_req_ready still low 1024 clk_ctl cycles after a reset");
          sweep_check = 1'b0;
        end
      end

      // Request handshake
      if (offer_valid && host_req_ready) begin
        if (outstanding == 0)
          last_response = mem_cycle;
        table_entry[offer_id].busy          = 1'b1;
        table_entry[offer_id].write         = offer.write;
        table_entry[offer_id].line          = offer.line;
        table_entry[offer_id].error_allowed = 1'b0;
        table_entry[offer_id].must_error    = 1'b0;
        if (tag_expect_error.exists(offer.tag)) begin
          table_entry[offer_id].error_allowed = tag_expect_error[offer.tag];
          table_entry[offer_id].must_error    = tag_expect_error[offer.tag];
        end
        table_entry[offer_id].accept_cycle  = mem_cycle;
        table_entry[offer_id].tag           = offer.tag;
        if (offer.write) begin
          dce_ref_model::host_write(offer.line, offer.data, offer.be);
          table_entry[offer_id].expected = '0;
        end else begin
          table_entry[offer_id].expected = dce_ref_model::host_value(offer.line);
        end
        if (offer.tag != 0)
          tag_accept[offer.tag] = mem_cycle;
        if (traced(offer.line))
          $display("TRACE %0.3f host accept id %0d line %h %s be %h data %h", $realtime, offer_id, offer.line,
                   offer.write ? "write" : "read", offer.be, offer.data);
        offer_valid = 1'b0;
        outstanding++;
        accepted_count++;
        if (outstanding > outstanding_max)
          outstanding_max = outstanding;
      end

      // Response handshake; an unaccepted response must hold
      if (held_valid && !in_reset) begin
        if (!host_rsp_valid)
          fail($sformatf("host response id %0d withdrawn before it was accepted", held_id));
        else if (host_rsp_id != held_id || host_rsp_data != held_data || host_rsp_write != held_write ||
                 host_rsp_error != held_error)
          fail($sformatf("host response id %0d changed before it was accepted", held_id));
      end
      held_valid = 1'b0;
      if (host_rsp_valid && !in_reset) begin
        if (ready_out) begin
          check_response();
        end else begin
          held_valid = 1'b1;
          held_id    = host_rsp_id;
          held_data  = host_rsp_data;
          held_write = host_rsp_write;
          held_error = host_rsp_error;
        end
      end

      // Next request
      if (!offer_valid && outstanding < max_outstanding && chance(valid_percent)) begin
        id = free_id();
        if (id >= 0 && host_queue.size() > 0) begin
          offer       = host_queue.pop_front();
          offer_valid = 1'b1;
        end else if (id >= 0 && random_budget > 0) begin
          offer       = random_request();
          offer_valid = 1'b1;
          random_budget--;
        end
        if (offer_valid)
          offer_id = id[7:0];
      end
      ready_out = chance(rsp_ready_percent);
    end
    host_offering = offer_valid;
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  always @(negedge clk_mem) begin
    host_req_valid <= offer_valid;
    host_req_addr  <= offer.line;
    host_req_data  <= offer.data;
    host_req_be    <= offer.be;
    host_req_id    <= offer_id;
    host_req_write <= offer.write;
    host_rsp_ready <= ready_out;
  end

endmodule
