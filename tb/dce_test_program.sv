// ============================================================================
// dce_test_program.sv : Fatimar-DCE testbench test sequences
// ============================================================================

`timescale 1ns/1ps

module dce_test_program
  import dce_tb_pkg::*;
(
  input  logic        clk_mem,
  input  logic        clk_ring,
  input  logic        phase_far,
  input  logic        host_req_ready,
  output logic        rst_mem_n,
  output logic        rst_ctl_n,
  output logic        rst_far_n,
  output logic        rst_ring_n,
  output logic [63:0] seed
);

  localparam int RESET_MEM  = 0;
  localparam int RESET_CTL  = 1;
  localparam int RESET_FAR  = 2;
  localparam int RESET_RING = 3;

  string       test_name    = "random";
  int unsigned seed_value   = 1;
  real         period_ns    = 0.909;
  real         watchdog_ns  = 400000.0;
  int unsigned tag_next     = 1;
  logic [63:0] random_state = 64'd0;
  real         minimum_ns[4];

  initial begin
    rst_mem_n  = 1'b1;
    rst_ctl_n  = 1'b1;
    rst_far_n  = 1'b1;
    rst_ring_n = 1'b1;
    seed       = 64'd1;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = next_random();
    return value;
  endfunction

  task automatic wait_mem(int unsigned cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  task automatic wait_ctl(int unsigned cycles);
    longint unsigned target;
    target = ctl_cycle + cycles;
    while (ctl_cycle < target)
      @(posedge clk_mem);
  endtask

  function automatic int unsigned request(logic [33:0] line, bit write, logic [63:0] be);
    host_request_t entry;
    entry.line  = line;
    entry.write = write;
    entry.data  = random_data();
    entry.be    = write ? be : {next_random(), next_random()};
    entry.tag   = tag_next[15:0];
    host_queue.push_back(entry);
    return tag_next++;
  endfunction

  task automatic wait_tag(int unsigned tag);
    longint unsigned start;
    start = mem_cycle;
    while (!tag_done.exists(tag)) begin
      @(posedge clk_mem);
      if (mem_cycle - start > 40000) begin
        fail($sformatf("request %0d never completed", tag));
        return;
      end
    end
  endtask

  task automatic wait_idle(int unsigned limit = 60000);
    longint unsigned start;
    start = mem_cycle;
    while (host_queue.size() > 0 || random_budget > 0 || outstanding > 0 || host_offering) begin
      @(posedge clk_mem);
      if (mem_cycle - start > limit) begin
        fail($sformatf("host traffic did not drain: %0d outstanding, %0d queued", outstanding, host_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_issued();
    while (random_budget > 0 || host_queue.size() > 0)
      @(posedge clk_mem);
  endtask

  task automatic ring_wait();
    longint unsigned start;
    start = mem_cycle;
    @(posedge clk_ring);
    while (ring_queue.size() > 0 || ring_expected > 0) begin
      @(posedge clk_ring);
      if (mem_cycle - start > 20000) begin
        fail("register ring frames never came back");
        return;
      end
    end
  endtask

  function automatic ring_frame_t ring_frame(bit done, int unsigned hop, bit write, int unsigned index,
                                             logic [7:0] data);
    ring_frame_t frame;
    frame.header = {done, hop[2:0], write, index[2:0]};
    frame.data   = data;
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed case settings
  // ---------------------------------------------------------------------------
  // A case file in tests/cases/ holds one name and value a line, the value in
  // decimal or as 0x hex. A line whose first word starts with # is a comment.
  logic [63:0] setting[string];

  task automatic read_case(string name);
    string       path;
    int          file;
    string       line;
    string       key;
    string       text;
    logic [63:0] value;
    setting.delete();
    path = {"tests/cases/", name, ".case"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %s", key, text) != 2 || key.substr(0, 0) == "#")
        continue;
      if (text.len() > 2 && text.substr(0, 1) == "0x")
        void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
      else
        void'($sscanf(text, "%d", value));
      setting[key] = value;
    end
    $fclose(file);
    if (setting.num() == 0)
      fail($sformatf("case file %s holds no setting", path));
  endtask

  function automatic logic [63:0] case_value(string key);
    if (!setting.exists(key)) begin
      fail($sformatf("case setting %s missing", key));
      return '0;
    end
    return setting[key];
  endfunction

  // ---------------------------------------------------------------------------
  // Node status through the ring
  // ---------------------------------------------------------------------------
  task automatic read_status(int unsigned node, output logic [15:0] status);
    ring_status_data.delete();
    ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 2, 8'h00));
    ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 3, 8'h00));
    ring_wait();
    if (ring_status_data.size() != 2) begin
      fail($sformatf("node %0d status read returned %0d of 2 bytes", node, ring_status_data.size()));
      status = 'x;
      return;
    end
    status = {ring_status_data[1], ring_status_data[0]};
  endtask

  function automatic void check_top_status(logic [15:0] status, int unsigned pending, string when);
    if (status[15:9] !== pending[6:0])
      fail($sformatf("top status %h %s: %0d pending entries in use, expected %0d", status, when, status[15:9],
                     pending));
    if (status[8:0] !== 9'd0)
      fail($sformatf("top status %h %s: sweep, router, eviction or host port bits set", status, when));
  endfunction

  function automatic void check_channel_status(int unsigned channel, logic [15:0] status, int unsigned reads,
                                               string when);
    if (status[15:11] !== 5'd16)
      fail($sformatf("channel %0d status %h %s: %0d down credits held, expected 16", channel, status, when,
                     status[15:11]));
    if (status[10:5] !== reads[5:0])
      fail($sformatf("channel %0d status %h %s: %0d controller reads outstanding, expected %0d", channel, status,
                     when, status[10:5], reads));
    if (status[4:0] !== 5'd0)
      fail($sformatf("channel %0d status %h %s: bits [4:0] set", channel, status, when));
  endfunction

  // The snapshot trails the functional domain by a few clk_ring cycles, so
  // the drained state is given 2 us to reach every node before it is read.
  task automatic check_idle_status();
    logic [15:0] status;
    repeat (200) @(posedge clk_ring);
    read_status(0, status);
    check_top_status(status, 0, "after the traffic drained");
    for (int unsigned channel = 0; channel < 4; channel++) begin
      read_status(channel + 1, status);
      check_channel_status(channel, status, 0, "after the traffic drained");
    end
  endtask

  task automatic traffic_space(int unsigned tags, int unsigned first_slot, int unsigned slots,
                               int unsigned first_set, int unsigned sets);
    line_pool.delete();
    tag_count    = tags;
    slot_first   = first_slot;
    slot_count   = slots;
    set_first    = first_set;
    set_count    = sets;
    channel_only = -1;
  endtask

  // Read every line of the current address space, or a sample of it
  task automatic read_back(int unsigned limit = 4096);
    int unsigned count;
    count = 0;
    for (int unsigned tag = 0; tag < tag_count; tag++)
      for (int unsigned slot = slot_first; slot < slot_first + slot_count; slot++)
        for (int unsigned set = set_first; set < set_first + set_count; set++)
          for (int unsigned channel = 0; channel < 4; channel++)
            if (count < limit && (limit >= 4096 || next_random() % 8 == 0)) begin
              void'(request(make_line(tag, slot, set, channel), 1'b0, '0));
              count++;
            end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  function automatic bit near_ring_edge();
    real offset;
    offset = $realtime - 3.141;
    offset = offset - 5.0 * $rtoi(offset / 5.0);
    return (offset < 0.1) || (offset > 4.9);
  endfunction

  // Pins change 200 ps after a clk_mem rising edge, so no pin edge meets a
  // clock edge; each pin stays low for its own length.
  task automatic apply_resets(bit [3:0] which, real length_ns[4]);
    real    elapsed;
    real    next;
    bit [3:0] held;
    #0.2;
    if (which[RESET_RING] && near_ring_edge())
      #0.15;
    held = which;
    $display("note: %s%s%s%sasserted at %0.3f ns", which[RESET_MEM] ? "rst_mem_n " : "",
             which[RESET_CTL] ? "rst_ctl_n " : "", which[RESET_FAR] ? "rst_far_n " : "",
             which[RESET_RING] ? "rst_ring_n " : "", $realtime);
    if (which[RESET_MEM])  rst_mem_n  = 1'b0;
    if (which[RESET_CTL])  rst_ctl_n  = 1'b0;
    if (which[RESET_FAR])  rst_far_n  = 1'b0;
    if (which[RESET_RING]) rst_ring_n = 1'b0;
    elapsed = 0.0;
    while (held != 0) begin
      next = 1.0e9;
      for (int k = 0; k < 4; k++)
        if (held[k] && length_ns[k] < next)
          next = length_ns[k];
      #(next - elapsed);
      elapsed = next;
      for (int k = 0; k < 4; k++)
        if (held[k] && length_ns[k] <= next + 0.0001) begin
          held[k] = 1'b0;
          case (k)
            RESET_MEM: rst_mem_n  = 1'b1;
            RESET_CTL: rst_ctl_n  = 1'b1;
            RESET_FAR: rst_far_n  = 1'b1;
            default:   rst_ring_n = 1'b1;
          endcase
        end
    end
  endtask

  // Wait until the tracker sweep after a reset is over
  task automatic wait_ready();
    longint unsigned start;
    start = mem_cycle;
    do begin
      @(posedge clk_mem);
      if (mem_cycle - start > 4000) begin
        fail("host_req_ready never rose after reset");
        return;
      end
    end while (!host_req_ready || !rst_mem_n || !rst_ctl_n);
  endtask

  task automatic power_up();
    #0.1;
    rst_mem_n  = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_far_n  = 1'b0;
    rst_ring_n = 1'b0;
    #50;
    rst_mem_n  = 1'b1;
    rst_ctl_n  = 1'b1;
    rst_far_n  = 1'b1;
    rst_ring_n = 1'b1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  task automatic report_and_stop();
    $display("summary: test %s, %0d requests, %0d responses, %0d far reads, %0d far writes, %0d read errors, %0d reorders, %0d ring bytes",
             test_name, accepted_count, response_count, far_read_count, far_write_count, read_error_count,
             controller_reorders[0] + controller_reorders[1] + controller_reorders[2] + controller_reorders[3],
             ring_frames_out);
    $display("FIGURE cycles %0d", mem_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic finish_run();
    random_budget = 0;
    wait_idle();
    ring_wait();
    wait_mem(400);
    if (rst_mem_n)
      for (int channel = 0; channel < 4; channel++) begin
        if (up_credits[channel] != 8)
          fail($sformatf("channel %0d holds %0d of 8 up credits after the traffic drained", channel,
                         up_credits[channel]));
        if (down_in_flight[channel] != 0)
          fail($sformatf("channel %0d has %0d down beats without a credit back after the traffic drained",
                         channel, down_in_flight[channel]));
      end
    if (rst_mem_n && rst_ctl_n && rst_ring_n)
      check_idle_status();
    report_and_stop();
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        report_and_stop();
      end
      if (outstanding > 0 && mem_cycle - last_response > 50000) begin
        fail($sformatf("no host response for 50000 clk_mem cycles with %0d requests outstanding", outstanding));
        report_and_stop();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Workload: throughput over 512 resident sectors, then one channel
  // ---------------------------------------------------------------------------
  // The specification states both figures for reads and writes in any mix, so
  // each figure is the lowest over the mixes below, and every mix is also
  // checked against the target on its own. A mix is written as a share of
  // writes at random ("w50") or as reads in runs ("r30w70": 30 reads, then 70
  // writes, repeated). Half of the writes have all byte enables set.
  localparam int unsigned WORKLOAD_TARGET = 990;

  int unsigned workload_host_low    = 1000000;
  int unsigned workload_channel_low = 1000000;

  task automatic workload_mix(logic [33:0] pool[$], bit all_channels, int unsigned writes,
                              int unsigned reads_in_run, int unsigned writes_in_run, bit power_window);
    string           mix;
    longint unsigned accepted_start;
    longint unsigned lines_start;
    longint unsigned cycle_start;
    longint unsigned stalls_start;
    longint unsigned cycles;
    real             start_ns;
    int unsigned     host_figure;
    int unsigned     channel_figure;

    mix = (reads_in_run + writes_in_run > 0) ? $sformatf("r%0dw%0d", reads_in_run, writes_in_run)
                                             : $sformatf("w%0d", writes);
    line_pool       = pool;
    write_percent   = writes;
    partial_percent = 50;
    run_reads       = reads_in_run;
    run_writes      = writes_in_run;
    run_position    = 0;
    random_budget   = 4000;
    wait_ctl(500);
    accepted_start = accepted_count;
    lines_start    = controller_lines[0];
    stalls_start   = credit_stalls[0];
    cycle_start    = ctl_cycle;
    start_ns       = $realtime;
    wait_ctl(2000);
    cycles         = ctl_cycle - cycle_start;
    host_figure    = (accepted_count - accepted_start) * 1000 / cycles;
    channel_figure = (controller_lines[0] - lines_start) * 1000 / cycles;
    if (power_window) begin
      $display("FIGURE workload_start_ns %0d", $rtoi(start_ns));
      $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    end
    if (all_channels) begin
      $display("note: workload all channels %s: %0d host lines per 1000 clk_ctl cycles", mix, host_figure);
      if (host_figure < workload_host_low)
        workload_host_low = host_figure;
      if (host_figure < WORKLOAD_TARGET)
        fail($sformatf("workload all channels %s: %0d host lines per 1000 clk_ctl cycles, below %0d",
                       mix, host_figure, WORKLOAD_TARGET));
    end else begin
      $display("note: workload one channel %s: %0d channel lines, %0d host lines and %0d clk_mem cycles of answers waiting for up credits per 1000 clk_ctl cycles",
               mix, channel_figure, host_figure, (credit_stalls[0] - stalls_start) * 1000 / cycles);
      if (channel_figure < workload_channel_low)
        workload_channel_low = channel_figure;
      if (channel_figure < WORKLOAD_TARGET)
        fail($sformatf("workload one channel %s: %0d channel lines per 1000 clk_ctl cycles, below %0d",
                       mix, channel_figure, WORKLOAD_TARGET));
    end
    random_budget = 0;
    run_reads     = 0;
    run_writes    = 0;
    wait_idle();
  endtask

  task automatic test_workload();
    logic [33:0] all_lines[$];
    logic [33:0] channel_lines[$];

    // Two sectors per tracker set, each in its own DRAM slot
    for (int unsigned set = 0; set < 256; set++)
      for (int unsigned slot = 1; slot <= 2; slot++)
        for (int unsigned channel = 0; channel < 4; channel++) begin
          all_lines.push_back(make_line(0, slot, set, channel));
          if (channel == 0)
            channel_lines.push_back(make_line(0, slot, set, channel));
        end

    // Warm-up: every line written whole
    foreach (all_lines[i])
      void'(request(all_lines[i], 1'b1, '1));
    wait_idle();

    // All channels; the first mix is the power window.
    workload_mix(all_lines, 1'b1, 50, 0, 0, 1'b1);
    workload_mix(all_lines, 1'b1, 90, 0, 0, 1'b0);
    workload_mix(all_lines, 1'b1, 0, 10, 30, 1'b0);
    workload_mix(all_lines, 1'b1, 0, 25, 25, 1'b0);
    workload_mix(all_lines, 1'b1, 0, 30, 70, 1'b0);
    $display("FIGURE host_lines_per_kcycle %0d", workload_host_low);

    // One channel
    workload_mix(channel_lines, 1'b0, 50, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 100, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 0, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 70, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 80, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 90, 0, 0, 1'b0);
    workload_mix(channel_lines, 1'b0, 0, 3, 47, 1'b0);
    workload_mix(channel_lines, 1'b0, 0, 10, 50, 1'b0);
    $display("FIGURE channel_lines_per_kcycle %0d", workload_channel_low);
    line_pool.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Mixed traffic
  // ---------------------------------------------------------------------------
  task automatic test_random();
    traffic_space(3, 1, 4, 16, 4);
    write_percent     = 55;
    partial_percent   = 60;
    valid_percent     = 85;
    rsp_ready_percent = 70;
    far_ready_percent = 70;
    far_valid_percent = 70;
    far_latency_min   = 2;
    far_latency_max   = 16;
    random_budget     = 4000;
    wait_issued();
    wait_idle();
    read_back();
  endtask

  // Working set of 2,560 sectors against 1,024 tracker ways
  task automatic test_evict();
    longint unsigned writes_before;
    traffic_space(2, 32, 5, 0, 256);
    write_percent     = 70;
    partial_percent   = 70;
    rsp_ready_percent = 90;
    far_ready_percent = 90;
    far_valid_percent = 90;
    far_latency_min   = 2;
    far_latency_max   = 8;
    writes_before     = far_write_count;
    random_budget     = 5000;
    wait_issued();
    wait_idle();
    if (far_write_count - writes_before < 1000)
      fail($sformatf("eviction stress wrote only %0d lines to far memory", far_write_count - writes_before));
    write_percent = 0;
    random_budget = 800;
    wait_issued();
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Ordering cases of the design review
  // ---------------------------------------------------------------------------
  // DR-04: without contention the last beat of a request reaches its
  // controller within 6 clk_ctl cycles (12 clk_mem edges) of the host
  // handshake.
  task automatic check_latency(int unsigned tag, logic [33:0] line, bit write, string what,
                               inout int unsigned worst);
    longint unsigned accept;
    longint unsigned arrival;
    bit              found;
    wait_tag(tag);
    accept = tag_accept[tag];
    found  = 1'b0;
    foreach (down_events[i])
      if (!found && down_events[i].cycle > accept && down_events[i].channel == line[1:0] &&
          down_events[i].dram_line == dram_line_of(line) && down_events[i].write == write) begin
        found   = 1'b1;
        arrival = down_events[i].cycle;
      end
    if (!found) begin
      fail($sformatf("DR-04 %s line %h: no controller command seen", what, line));
    end else begin
      if (arrival - accept > 12)
        fail($sformatf("DR-04 %s line %h reached its controller %0d clk_mem cycles after the host handshake, over 6 clk_ctl cycles",
                       what, line, arrival - accept));
      if (arrival - accept > worst)
        worst = arrival - accept;
    end
    down_events.delete();
  endtask

  task automatic case_unloaded_latency();
    int unsigned worst;
    int unsigned tag;
    logic [33:0] line;
    worst       = 0;
    record_down = 1'b1;
    down_events.delete();
    for (int unsigned channel = 0; channel < 4; channel++) begin
      line = make_line(0, 'h40, 'h20 + channel, channel);
      tag  = request(line, 1'b1, '1);
      check_latency(tag, line, 1'b1, "write miss", worst);
      line = make_line(0, 'h40, 'h20 + channel, (channel + 1) % 4);
      tag  = request(line, 1'b1, 64'h00FF_0000_0000_FF00);
      check_latency(tag, line, 1'b1, "write hit", worst);
      line = make_line(0, 'h40, 'h20 + channel, channel);
      tag  = request(line, 1'b0, '0);
      check_latency(tag, line, 1'b0, "read hit", worst);
      line = make_line(0, 'h41, 'h28 + channel, channel);
      tag  = request(line, 1'b0, '0);
      check_latency(tag, line, 1'b0, "read miss", worst);
      wait_idle();
    end
    record_down = 1'b0;
    $display("DR-04 unloaded latency: at most %0d clk_mem cycles from host handshake to controller", worst);
  endtask

  // DR-01: a partial line evicted from a slot that held a clean line of
  // another sector must not read back that sector's bytes
  task automatic case_write_evict_read();
    logic [33:0]     clean_line;
    logic [33:0]     partial_line;
    longint unsigned writes_before;

    // Eviction by a sector of the same DRAM slot
    clean_line   = make_line(1, 'h50, 'h30, 2);
    partial_line = make_line(2, 'h50, 'h30, 2);
    void'(request(clean_line, 1'b0, '0));
    wait_idle();
    void'(request(partial_line, 1'b1, 64'h0000_0000_00FF_0000));
    wait_idle();
    writes_before = far_write_count;
    void'(request(make_line(1, 'h50, 'h30, 0), 1'b1, '1));
    void'(request(partial_line, 1'b0, '0));
    void'(request(clean_line, 1'b0, '0));
    wait_idle();
    if (far_write_count == writes_before)
      fail("DR-01: writing a sector of the same DRAM slot evicted nothing");

    // Eviction from a full tracker set
    clean_line   = make_line(3, 'h51, 'h31, 1);
    partial_line = make_line(0, 'h51, 'h31, 1);
    void'(request(clean_line, 1'b0, '0));
    wait_idle();
    void'(request(partial_line, 1'b1, 64'h0000_FF00_0000_0000));
    wait_idle();
    writes_before = far_write_count;
    for (int unsigned slot = 'h52; slot < 'h58; slot++)
      void'(request(make_line(0, slot, 'h31, 1), 1'b1, '1));
    void'(request(partial_line, 1'b0, '0));
    void'(request(clean_line, 1'b0, '0));
    wait_idle();
    if (far_write_count == writes_before)
      fail("DR-01: overfilling a tracker set evicted nothing");
  endtask

  // DR-02: reads to one channel answered out of order
  task automatic case_out_of_order();
    longint unsigned reorders_before;
    for (int unsigned slot = 0; slot < 16; slot++)
      void'(request(make_line(0, 'h60 + slot, 'h40, 1), 1'b1, '1));
    wait_idle();
    reorders_before           = controller_reorders[1];
    controller_alternate[1]   = 1'b1;
    for (int unsigned slot = 0; slot < 16; slot++)
      void'(request(make_line(0, 'h60 + slot, 'h40, 1), 1'b0, '0));
    for (int unsigned slot = 0; slot < 8; slot++)
      void'(request(make_line(2, 'h60 + slot, 'h41, 1), 1'b0, '0));
    wait_idle();
    controller_alternate[1] = 1'b0;
    if (controller_reorders[1] == reorders_before)
      fail("DR-02: the controller model returned no read out of order");
  endtask

  // DR-03: lines back to back to one channel
  task automatic case_back_to_back();
    for (int unsigned i = 0; i < 64; i++)
      void'(request(make_line(0, 'h70 + i / 16, 'h60 + i % 16, 3), 1'b1, '1));
    for (int unsigned i = 0; i < 64; i++)
      void'(request(make_line(0, 'h70 + i / 16, 'h60 + i % 16, 3), 1'b1, {next_random(), next_random()}));
    for (int unsigned i = 0; i < 64; i++)
      void'(request(make_line(0, 'h70 + i / 16, 'h60 + i % 16, 3), 1'b0, '0));
    wait_idle();
  endtask

  // DR-05: the merge completes only after its write took credits, and a
  // write to the same line waits for it
  task automatic case_merge_credits();
    logic [33:0]     line;
    int unsigned     read_tag;
    int unsigned     write_tag;
    longint unsigned start;
    longint unsigned merge_cycle;
    longint unsigned write_cycle;
    bit              merge_seen;
    bit              write_seen;
    bit              read_seen;

    line = make_line(0, 'h80, 'h50, 1);
    void'(request(line, 1'b1, 64'h0000_0000_0000_00FF));
    wait_idle();

    // Leave the block two down credits on channel 1
    far_latency_min           = 24;
    far_latency_max           = 24;
    controller_withhold[1]    = 1'b1;
    for (int unsigned k = 0; k < 7; k++)
      void'(request(make_line(0, 'h81 + k, 'h51 + k, 1), 1'b1, '1));
    wait_idle();

    record_down = 1'b1;
    down_events.delete();
    read_tag = request(line, 1'b0, '0);

    // The merge's DRAM read takes one of the two credits
    start     = mem_cycle;
    read_seen = 1'b0;
    while (!read_seen && mem_cycle - start < 4000) begin
      @(posedge clk_mem);
      foreach (down_events[i])
        if (!down_events[i].write && down_events[i].dram_line == dram_line_of(line))
          read_seen = 1'b1;
    end
    if (!read_seen)
      fail("DR-05: the merge never read DRAM");
    write_tag = request(line, 1'b1, 64'h0000_0000_0000_FF00);
    wait_mem(300);
    if (tag_done.exists(read_tag))
      fail("DR-05: the merged read completed before its DRAM write had credits");
    foreach (down_events[i])
      if (down_events[i].write)
        fail("DR-05: a DRAM write went out with one down credit");

    controller_withhold[1] = 1'b0;
    wait_tag(read_tag);
    wait_tag(write_tag);
    merge_seen = 1'b0;
    write_seen = 1'b0;
    foreach (down_events[i])
      if (down_events[i].write && down_events[i].dram_line == dram_line_of(line)) begin
        if (down_events[i].full && !merge_seen) begin
          merge_seen  = 1'b1;
          merge_cycle = down_events[i].cycle;
        end else if (!down_events[i].full && !write_seen) begin
          write_seen  = 1'b1;
          write_cycle = down_events[i].cycle;
        end
      end
    if (!merge_seen || !write_seen)
      fail("DR-05: the merged write or the later write never reached DRAM");
    else if (write_cycle < merge_cycle)
      fail("DR-05: the later write reached DRAM before the merged write");
    else if (tag_done[read_tag] < merge_cycle)
      fail("DR-05: the merged read completed before the merged write reached its controller");
    record_down = 1'b0;
    void'(request(line, 1'b0, '0));
    wait_idle();
    far_latency_min = 2;
    far_latency_max = 6;
  endtask

  // A request that stalls at lookup is looked up again ahead of every
  // request accepted behind it. A write stalls on a merge in flight, with a
  // second write to some of its bytes, a read of the line and a write to
  // another channel offered back to back behind it.
  task automatic case_stalled_order();
    logic [33:0] line;
    logic [33:0] other_line;
    int unsigned merge_tag;
    int unsigned first_tag;
    int unsigned second_tag;
    int unsigned read_tag;
    int unsigned other_tag;

    line       = make_line(0, 'hC8, 'hF0, 2);
    other_line = make_line(0, 'hC8, 'hF1, 3);
    void'(request(line, 1'b1, 64'h0000_0000_0000_00FF));
    wait_idle();

    far_latency_min = 40;
    far_latency_max = 40;
    merge_tag  = request(line, 1'b0, '0);
    first_tag  = request(line, 1'b1, 64'h0000_0000_0000_FFF0);
    second_tag = request(line, 1'b1, 64'h0000_0000_00FF_FF00);
    read_tag   = request(line, 1'b0, '0);
    other_tag  = request(other_line, 1'b1, '1);
    wait_idle();

    if (tag_done[first_tag] <= tag_done[merge_tag])
      fail("stalled order: the write to a line with a merge in flight completed before the merge");
    if (tag_done[second_tag] <= tag_done[merge_tag] || tag_done[read_tag] <= tag_done[merge_tag])
      fail("stalled order: a request behind the stalled write completed before the merge");
    if (tag_done[other_tag] <= tag_done[merge_tag])
      fail("stalled order: a write to another channel overtook the stalled write");
    far_latency_min = 2;
    far_latency_max = 6;
  endtask

  // DR-10: partial reads and tag misses beyond the 64 pending entries
  task automatic case_full_pending_table();
    for (int unsigned i = 0; i < 96; i++)
      void'(request(make_line(0, 'h90 + i / 48, 'h80 + i % 48, i % 4), 1'b1, 64'hFF << (8 * (i % 8))));
    wait_idle();
    far_latency_min = 40;
    far_latency_max = 48;
    outstanding_max = 0;
    for (int unsigned i = 0; i < 96; i++)
      void'(request(make_line(0, 'h90 + i / 48, 'h80 + i % 48, i % 4), 1'b0, '0));
    for (int unsigned i = 0; i < 32; i++)
      void'(request(make_line(5, 'h98, 'h80 + i, i % 4), 1'b0, '0));
    wait_idle();
    if (outstanding_max <= 64)
      fail($sformatf("DR-10: at most %0d reads were outstanding, the pending table never filled", outstanding_max));
    far_latency_min = 2;
    far_latency_max = 6;
  endtask

  // DR-11: two sectors of one DRAM slot, a fill racing a write
  task automatic case_shared_slot();
    logic [33:0] first;
    logic [33:0] second;
    far_latency_min = 10;
    far_latency_max = 20;
    for (int unsigned i = 0; i < 8; i++) begin
      first  = make_line(3, 'hA0 + i, 'hC0, i % 4);
      second = make_line(4, 'hA0 + i, 'hC0, i % 4);
      if (i % 2 == 0) begin
        void'(request(first, 1'b0, '0));
        void'(request(second, 1'b1, 64'h0000_00FF_0000_0000));
        void'(request(second, 1'b0, '0));
        void'(request(first, 1'b0, '0));
      end else begin
        void'(request(second, 1'b1, '1));
        void'(request(first, 1'b0, '0));
        void'(request(second, 1'b0, '0));
        void'(request(first, 1'b1, 64'hF0));
        void'(request(first, 1'b0, '0));
      end
    end
    wait_idle();
    far_latency_min = 2;
    far_latency_max = 6;
  endtask

  // Response priority in a partition: a returned line goes ahead of a write
  // completion, and the completion follows in the next cycle. A read held at
  // channel 0's controller is released at 16 offsets against a write to
  // another line, so that both reach the arbiter together in some trials. With the other channels idle
  // and host_rsp_ready high, the host sees partition 0's order unchanged.
  task automatic case_response_priority();
    logic [33:0]     read_line;
    logic [33:0]     write_line;
    int unsigned     read_tag;
    int unsigned     write_tag;
    longint          write_latency[16];
    longint          read_latency[16];
    longint          read_after_write[16];
    int unsigned     read_phase[16];
    longint          read_fastest[2];
    longint          write_fastest;
    int unsigned     behind_read;

    read_line  = make_line(0, 'hE0, 'hE0, 0);
    write_line = make_line(0, 'hE0, 'hE1, 0);
    void'(request(read_line, 1'b1, '1));
    void'(request(write_line, 1'b1, '1));
    wait_idle();

    // Read released 2 clk_mem cycles before the write is queued, up to 13 after
    controller_hold[0] = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      read_tag = request(read_line, 1'b0, '0);
      wait_reads_held(0, 1);

      // The held answer is due within 32 cycles
      wait_mem(40);
      if (trial < 2) begin
        controller_hold_pass[0] = 1;
        wait_mem(2 - trial);
        write_tag = request(write_line, 1'b1, {next_random(), next_random()});
      end else begin
        write_tag = request(write_line, 1'b1, {next_random(), next_random()});
        wait_mem(trial - 2);
        controller_hold_pass[0] = 1;
      end
      wait_tag(read_tag);
      wait_tag(write_tag);
      write_latency[trial]    = tag_done[write_tag] - tag_accept[write_tag];
      read_latency[trial]     = tag_done[read_tag] - controller_pass_cycle[0];
      read_after_write[trial] = longint'(tag_done[read_tag]) - longint'(tag_done[write_tag]);
      read_phase[trial]       = (controller_pass_cycle[0] - tag_accept[read_tag]) % 2;
      wait_idle();
    end
    controller_hold[0] = 1'b0;

    // Unloaded read time for each phase of the release against clk_ctl
    read_fastest = '{1000, 1000};
    for (int trial = 0; trial < 16; trial++)
      if (read_latency[trial] < read_fastest[read_phase[trial]])
        read_fastest[read_phase[trial]] = read_latency[trial];

    // Unloaded write time
    write_fastest = 1000;
    for (int trial = 0; trial < 16; trial++)
      if (write_latency[trial] < write_fastest)
        write_fastest = write_latency[trial];

    behind_read = 0;
    for (int trial = 0; trial < 16; trial++) begin
      if (read_latency[trial] != read_fastest[read_phase[trial]])
        fail($sformatf("response priority trial %0d: read answered %0d clk_mem cycles after its release, %0d unloaded; a returned line must not wait for a write completion",
                       trial, read_latency[trial], read_fastest[read_phase[trial]]));
      if (write_latency[trial] > write_fastest) begin
        behind_read++;
        if (write_latency[trial] != write_fastest + 2 || read_after_write[trial] != -2)
          fail($sformatf("response priority trial %0d: write completed %0d clk_mem cycles after its handshake, %0d after the read; expected one clk_ctl cycle behind the read",
                         trial, write_latency[trial], -read_after_write[trial]));
      end
    end
    if (behind_read == 0)
      fail("response priority: no trial met the write completion and the returned line in one cycle");
    $display("note: response priority: write completion %0d clk_mem cycles after its handshake unloaded, behind the read in %0d of 16 trials",
             write_fastest, behind_read);
  endtask

  // ---------------------------------------------------------------------------
  // Lookups right after an allocation
  // ---------------------------------------------------------------------------
  // The pending table and the eviction groups load a lookup's allocation one
  // cycle late, so the lookup in the next cycle sees it only through the
  // tracker's forwarding. Each pair of requests below is accepted in
  // consecutive clk_ctl cycles, so the second is looked up in the cycle right
  // after the first allocated.
  function automatic void check_next_cycle(string what, int unsigned first_tag, int unsigned second_tag);
    if (!tag_accept.exists(first_tag) || !tag_accept.exists(second_tag))
      fail($sformatf("%s: a request of the pair was never accepted", what));
    else if (tag_accept[second_tag] - tag_accept[first_tag] != 2)
      fail($sformatf("%s: the second request was accepted %0d clk_mem cycles after the first, not in the next clk_ctl cycle",
                     what, tag_accept[second_tag] - tag_accept[first_tag]));
  endfunction

  function automatic int unsigned far_requests(logic [33:0] line, bit write);
    int unsigned count;
    count = 0;
    foreach (far_events[i])
      if (far_events[i].line == line && far_events[i].write == write)
        count++;
    return count;
  endfunction

  // A partial write right behind a read that merges the same line stalls
  // until the merge completes, so the merged line reaches DRAM first and the
  // write's bytes stay. A read right behind a read miss of the same line
  // stalls until the fill retires the entry, so the line is fetched once and
  // the second DRAM read finds the filled line.
  task automatic case_lookup_after_location();
    logic [33:0]     merge_line;
    logic [33:0]     fetch_line;
    int unsigned     read_tag;
    int unsigned     write_tag;
    int unsigned     first_tag;
    int unsigned     second_tag;
    longint unsigned merged_cycle;
    longint unsigned write_cycle;
    longint unsigned fill_cycle;
    longint unsigned read_cycle[$];
    bit              merged_seen;
    bit              write_seen;
    bit              fill_seen;

    read_case("lookup_after_location");
    merge_line = make_line(case_value("merge_tag"), case_value("merge_slot"), case_value("merge_set"),
                           case_value("merge_channel"));
    fetch_line = make_line(case_value("fetch_tag"), case_value("fetch_slot"), case_value("fetch_set"),
                           case_value("fetch_channel"));
    void'(request(merge_line, 1'b1, case_value("merge_written")));
    wait_idle();

    far_latency_min = case_value("far_latency");
    far_latency_max = case_value("far_latency");
    record_down     = 1'b1;
    record_far      = 1'b1;
    down_events.delete();
    far_events.delete();

    // Merge, then a write over part of the line
    read_tag  = request(merge_line, 1'b0, '0);
    write_tag = request(merge_line, 1'b1, case_value("merge_enables"));
    wait_idle();
    check_next_cycle("write after merge allocation", read_tag, write_tag);
    merged_seen = 1'b0;
    write_seen  = 1'b0;
    foreach (down_events[i])
      if (down_events[i].write && down_events[i].dram_line == dram_line_of(merge_line)) begin
        if (down_events[i].full && !merged_seen) begin
          merged_seen  = 1'b1;
          merged_cycle = down_events[i].cycle;
        end else if (!down_events[i].full && !write_seen) begin
          write_seen  = 1'b1;
          write_cycle = down_events[i].cycle;
        end
      end
    if (!merged_seen || !write_seen)
      fail("write after merge allocation: the merged line or the write never reached DRAM");
    else if (write_cycle < merged_cycle)
      fail("write after merge allocation: the write reached DRAM before the merged line");
    if (far_requests(merge_line, 1'b0) != 1)
      fail($sformatf("write after merge allocation: %0d far reads of the line, expected 1",
                     far_requests(merge_line, 1'b0)));

    // Read miss, then a read of the same line
    down_events.delete();
    far_events.delete();
    first_tag  = request(fetch_line, 1'b0, '0);
    second_tag = request(fetch_line, 1'b0, '0);
    wait_idle();
    check_next_cycle("read after read-miss allocation", first_tag, second_tag);
    fill_seen = 1'b0;
    foreach (down_events[i])
      if (down_events[i].dram_line == dram_line_of(fetch_line)) begin
        if (!down_events[i].write) begin
          read_cycle.push_back(down_events[i].cycle);
        end else if (down_events[i].valid_bit && !fill_seen) begin
          fill_seen  = 1'b1;
          fill_cycle = down_events[i].cycle;
        end
      end
    if (far_requests(fetch_line, 1'b0) != 1)
      fail($sformatf("read after read-miss allocation: %0d far reads of the line, expected 1",
                     far_requests(fetch_line, 1'b0)));
    if (!fill_seen)
      fail("read after read-miss allocation: the fetched line was never filled into DRAM");
    else if (read_cycle.size() != 2 || read_cycle[1] < fill_cycle)
      fail($sformatf("read after read-miss allocation: %0d DRAM reads, the second before the fill",
                     read_cycle.size()));

    record_down     = 1'b0;
    record_far      = 1'b0;
    far_latency_min = 2;
    far_latency_max = 6;
    void'(request(merge_line, 1'b0, '0));
    void'(request(fetch_line, 1'b0, '0));
    wait_idle();
  endtask

  // A read of a line that the previous lookup evicted stalls until far
  // memory takes that line's write, and then finds it in far memory. In the
  // cycle right after the evicting lookup it also waits for the router's
  // queue entry, which still holds the eviction reads. Three evicting writes
  // in a row take the two eviction groups in turn, so the second must not
  // load the group that the first has just taken, and the third stalls until
  // a group's far writes are taken. Far memory holds far_req_ready low
  // meanwhile, so the stalls last.
  task automatic case_lookup_after_eviction();
    logic [33:0]     victim;
    logic [33:0]     victims[3];
    int unsigned     evict_tag;
    int unsigned     access_tag;
    int unsigned     tags[3];
    int unsigned     hold;
    longint unsigned start;
    longint unsigned far_cycle;
    longint unsigned read_cycle[$];
    bit              far_seen;

    read_case("lookup_after_eviction");
    hold   = case_value("hold_cycles");
    victim = make_line(case_value("victim_tag"), case_value("access_slot"), case_value("access_set"),
                       case_value("access_channel"));
    void'(request(victim, 1'b1, case_value("written")));
    for (int unsigned k = 0; k < 3; k++) begin
      victims[k] = make_line(case_value("victim_tag"), case_value("group_slot"), case_value("group_set") + k,
                             case_value("group_channel"));
      void'(request(victims[k], 1'b1, case_value("written")));
    end
    wait_idle();

    // Evicting write, then a read of the evicted line
    far_ready_percent = 0;
    record_down       = 1'b1;
    record_far        = 1'b1;
    down_events.delete();
    far_events.delete();
    evict_tag  = request(make_line(case_value("evictor_tag"), case_value("access_slot"), case_value("access_set"),
                                   case_value("evictor_channel")), 1'b1, '1);
    access_tag = request(victim, 1'b0, '0);
    wait_tag(evict_tag);
    wait_mem(hold);
    check_next_cycle("read after eviction allocation", evict_tag, access_tag);
    if (tag_done.exists(access_tag))
      fail("read after eviction allocation: the read completed while the line's far write was held");
    far_ready_percent = 100;
    wait_tag(access_tag);
    wait_idle();
    far_seen = 1'b0;
    foreach (far_events[i])
      if (far_events[i].write && far_events[i].line == victim && !far_seen) begin
        far_seen  = 1'b1;
        far_cycle = far_events[i].cycle;
      end
    foreach (down_events[i])
      if (!down_events[i].write && down_events[i].dram_line == dram_line_of(victim))
        read_cycle.push_back(down_events[i].cycle);
    if (!far_seen)
      fail("read after eviction allocation: the evicted line never reached far memory");
    else if (read_cycle.size() != 2 || read_cycle[1] < far_cycle)
      fail($sformatf("read after eviction allocation: %0d DRAM reads of the line, the read's before far memory took the write",
                     read_cycle.size()));

    // Three evicting writes in consecutive cycles
    far_ready_percent = 0;
    far_events.delete();
    for (int unsigned k = 0; k < 3; k++)
      tags[k] = request(make_line(case_value("evictor_tag"), case_value("group_slot"), case_value("group_set") + k,
                                  case_value("evictor_channel")), 1'b1, '1);
    wait_tag(tags[0]);
    wait_tag(tags[1]);
    wait_mem(hold);
    check_next_cycle("second eviction after an eviction allocation", tags[0], tags[1]);
    check_next_cycle("third eviction after an eviction allocation", tags[1], tags[2]);
    if (tag_done.exists(tags[2]))
      fail("eviction after eviction allocations: the third evicting write completed while both groups were busy");
    far_ready_percent = 100;
    wait_idle();

    // The last far write leaves after the evicting write has completed
    start = mem_cycle;
    while (far_requests(victims[2], 1'b1) == 0 && mem_cycle - start < 4000)
      @(posedge clk_mem);
    for (int unsigned k = 0; k < 3; k++)
      if (far_requests(victims[k], 1'b1) != 1)
        fail($sformatf("eviction after eviction allocations: victim line %h written %0d times to far memory",
                       victims[k], far_requests(victims[k], 1'b1)));

    record_down = 1'b0;
    record_far  = 1'b0;
    void'(request(victim, 1'b0, '0));
    for (int unsigned k = 0; k < 3; k++)
      void'(request(victims[k], 1'b0, '0));
    wait_idle();
  endtask

  task automatic test_lookup_after_allocation();
    case_lookup_after_location();
    case_lookup_after_eviction();
  endtask

  task automatic test_order();
    case_unloaded_latency();
    case_write_evict_read();
    case_out_of_order();
    case_back_to_back();
    case_merge_credits();
    case_stalled_order();
    case_full_pending_table();
    case_shared_slot();
    case_response_priority();
    case_lookup_after_location();
    case_lookup_after_eviction();

    // Dense collisions on slots and sets
    traffic_space(4, 'hB0, 2, 'hD0, 2);
    write_percent   = 50;
    partial_percent = 70;
    random_budget   = 2000;
    wait_issued();
    wait_idle();
    read_back();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in traffic
  // ---------------------------------------------------------------------------
  task automatic reset_traffic_setup();
    traffic_space(2, 1, 4, 8, 8);
    write_percent     = 50;
    partial_percent   = 60;
    valid_percent     = 90;
    rsp_ready_percent = 80;
    far_ready_percent = 80;
    far_valid_percent = 80;
    far_latency_min   = 4;
    far_latency_max   = 24;
  endtask

  // The host keeps offering a request through the reset, so it is taken in
  // the first cycle that host_req_ready allows
  task automatic test_reset_alone(int unsigned kind);
    real              length_ns[4];
    bit [3:0]         which;
    longint unsigned  errors_before;
    bit               sweep_seen;
    reset_traffic_setup();
    length_ns     = '{2.0 * minimum_ns[0], 2.0 * minimum_ns[1], 2.0 * minimum_ns[2], 2.0 * minimum_ns[3]};
    which         = 4'b0001 << kind;
    errors_before = read_error_count;
    random_budget = 1000000;
    for (int unsigned round = 0; round < 3; round++) begin
      wait_ctl(300 + next_random() % 600);
      if (kind == RESET_FAR)
        for (int unsigned k = 0; k < 2000 && far_pending_now == 0; k++)
          @(posedge clk_mem);
      if (kind == RESET_MEM)
        for (int unsigned node = 0; node < 5; node++)
          ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 0, 8'h00));
      @(posedge clk_mem);
      apply_resets(which, length_ns);
      if (kind == RESET_CTL) begin
        ring_status_data.delete();
        for (int unsigned k = 0; k < 10; k++)
          ring_queue.push_back(ring_frame(1'b0, 0, 1'b0, 3, 8'h00));
      end
      if (kind == RESET_MEM || kind == RESET_CTL)
        wait_ready();
      if (kind == RESET_CTL) begin
        ring_wait();
        sweep_seen = 1'b0;
        foreach (ring_status_data[i])
          sweep_seen |= ring_status_data[i][0];
        if (ring_status_data.size() != 10 || !sweep_seen)
          fail($sformatf("top status never showed the sweep in %0d reads after rst_ctl_n", ring_status_data.size()));
      end
      wait_ctl(400);
    end
    random_budget = 0;
    wait_idle();
    if (kind == RESET_FAR && read_error_count == errors_before)
      fail("no far reset caught a fetch in flight");
    read_back();
  endtask

  // Register ring: identifiers, scratch, passing frames, ring reset
  task automatic test_reset_ring();
    real             length_ns[4];
    longint unsigned start;
    logic [15:0]     status;
    reset_traffic_setup();
    random_budget = 1000000;

    for (int unsigned node = 0; node < 5; node++)
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 0, 8'h5A));
    for (int unsigned node = 0; node < 5; node++)
      ring_queue.push_back(ring_frame(1'b0, node, 1'b1, 1, 8'h30 + node));
    for (int unsigned node = 0; node < 5; node++)
      for (int unsigned index = 0; index < 8; index++)
        ring_queue.push_back(ring_frame(1'b0, node, 1'b0, index, 8'hA5));
    for (int unsigned node = 0; node < 5; node++) begin
      ring_queue.push_back(ring_frame(1'b0, node, 1'b1, 0, 8'h11));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b1, 6, 8'h22));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 0, 8'h00));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 6, 8'h00));
    end

    // Frames that belong to no node
    ring_queue.push_back(ring_frame(1'b1, 0, 1'b0, 1, 8'h66));
    ring_queue.push_back(ring_frame(1'b1, 3, 1'b1, 1, 8'h77));
    for (int unsigned hop = 5; hop < 8; hop++)
      ring_queue.push_back(ring_frame(1'b0, hop, 1'b1, 1, 8'h88));
    ring_wait();

    // Back-to-back frames
    ring_gap = 0;
    for (int unsigned node = 0; node < 5; node++) begin
      ring_queue.push_back(ring_frame(1'b0, node, 1'b1, 1, 8'hC0 + node));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 1, 8'h00));
    end
    ring_wait();
    ring_gap = 1;

    // Ring reset in traffic; frames keep coming from before the reset until after it
    length_ns = '{0.0, 0.0, 0.0, 60.0};
    for (int unsigned k = 0; k < 24; k++)
      ring_queue.push_back(ring_frame(1'b0, k % 5, 1'b0, 1, 8'h00));
    repeat (10) @(posedge clk_ring);
    @(posedge clk_mem);
    apply_resets(4'b1000, length_ns);
    ring_gap = 2;
    for (int unsigned k = 0; k < 24; k++)
      ring_queue.push_back(ring_frame(1'b0, k % 5, 1'b0, 1, 8'h00));
    ring_wait();
    ring_gap = 1;
    for (int unsigned node = 0; node < 5; node++) begin
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 1, 8'h00));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b1, 1, 8'h50 + node));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 1, 8'h00));
      ring_queue.push_back(ring_frame(1'b0, node, 1'b0, 0, 8'h00));
    end
    ring_wait();
    if (ring_frames_out < 200)
      fail($sformatf("only %0d ring bytes came back", ring_frames_out));
    random_budget = 0;
    wait_idle();

    // Three reads of untouched sectors held at channel 2's controller
    controller_hold[2] = 1'b1;
    for (int unsigned k = 0; k < 3; k++)
      void'(request(make_line(7, 'h3F0 + k, 'h40 + 4 * k, 2), 1'b0, '0));
    start = mem_cycle;
    while (controller_reads[2] < 3 && mem_cycle - start < 4000)
      @(posedge clk_mem);
    if (controller_reads[2] != 3)
      fail($sformatf("channel 2 holds %0d of 3 reads", controller_reads[2]));
    repeat (200) @(posedge clk_ring);
    read_status(0, status);
    check_top_status(status, 3, "with three reads held");
    read_status(3, status);
    check_channel_status(2, status, 3, "with three reads held");
    controller_hold[2] = 1'b0;
    wait_idle();
    read_back();
  endtask

  // Each reset at its minimum length, alone and all together, asserted in
  // each clk_mem cycle of a clk_far cycle
  task automatic test_reset_minimum();
    bit [3:0] which;
    reset_traffic_setup();
    random_budget = 1000000;
    for (int unsigned kind = 0; kind < 5; kind++)
      for (int unsigned offset = 0; offset < 4; offset++) begin
        which = (kind == 4) ? 4'b1111 : 4'b0001 << kind;
        wait_ctl(50 + next_random() % 250);
        for (int unsigned node = 0; node < 5; node++)
          ring_queue.push_back(ring_frame(1'b0, node, 1'b0, next_random() % 2, 8'h00));
        @(posedge phase_far);
        repeat (offset) @(posedge clk_mem);
        apply_resets(which, minimum_ns);
        if (which[RESET_MEM] || which[RESET_CTL])
          wait_ready();
      end
    wait_ctl(200);
    random_budget = 0;
    wait_idle();
    read_back();
  endtask

  // ---------------------------------------------------------------------------
  // Failed DRAM and far reads
  // ---------------------------------------------------------------------------
  function automatic int unsigned read_expect(logic [33:0] line, bit error);
    int unsigned tag;
    tag                   = request(line, 1'b0, '0);
    tag_expect_error[tag] = error;
    return tag;
  endfunction

  task automatic wait_reads_held(int unsigned channel, int unsigned reads);
    longint unsigned start;
    start = mem_cycle;
    while (controller_reads[channel] < reads && mem_cycle - start < 6000)
      @(posedge clk_mem);
    if (controller_reads[channel] < reads)
      fail($sformatf("channel %0d controller holds %0d of %0d reads", channel, controller_reads[channel], reads));
  endtask

  task automatic wait_far_reads(int unsigned reads);
    longint unsigned start;
    start = mem_cycle;
    while (far_pending_now < reads && mem_cycle - start < 6000)
      @(posedge clk_mem);
    if (far_pending_now < reads)
      fail($sformatf("far memory holds %0d of %0d reads", far_pending_now, reads));
  endtask

  // A failed DRAM read of a whole tracked line, of a clean line and of a tag
  // miss, which goes on to its fetch
  task automatic case_dram_errors();
    logic [33:0] line;

    line = make_line(0, 'h100, 'h10, 1);
    void'(request(line, 1'b1, '1));
    wait_idle();
    controller_fail_reads[line[29:0]] = 1;
    void'(read_expect(line, dce_ref_model::read_error(dce_ref_model::PATH_READ_HIT, 1'b1, 1'b0)));
    wait_idle();
    void'(read_expect(line, 1'b0));
    wait_idle();

    line = make_line(0, 'h101, 'h11, 1);
    void'(read_expect(line, 1'b0));
    wait_idle();
    controller_fail_reads[line[29:0]] = 1;
    void'(read_expect(line, dce_ref_model::read_error(dce_ref_model::PATH_READ_CLEAN, 1'b1, 1'b0)));
    wait_idle();
    void'(read_expect(line, 1'b0));
    wait_idle();

    line = make_line(0, 'h102, 'h12, 1);
    controller_fail_reads[line[29:0]] = 1;
    void'(read_expect(line, dce_ref_model::read_error(dce_ref_model::PATH_FETCH, 1'b1, 1'b0)));
    wait_idle();

    if (controller_fail_reads.num() != 0)
      fail($sformatf("%0d failed DRAM reads were armed and never read", controller_fail_reads.num()));
  endtask

  // Two merges in flight on one channel, so both merge entries are used, and
  // the failed DRAM read in either of them
  task automatic case_merge_errors();
    logic [33:0] lines[4];

    far_latency_min = 8;
    far_latency_max = 8;
    far_in_order    = 1'b1;
    for (int unsigned k = 0; k < 4; k++) begin
      lines[k] = make_line(0, 'h110 + k, 'h20 + k, 2);
      void'(request(lines[k], 1'b1, 64'h0000_0000_0000_FF00 << (8 * k)));
    end
    wait_idle();

    controller_fail_reads[lines[1][29:0]] = 1;
    void'(read_expect(lines[0], dce_ref_model::read_error(dce_ref_model::PATH_MERGE, 1'b0, 1'b0)));
    void'(read_expect(lines[1], dce_ref_model::read_error(dce_ref_model::PATH_MERGE, 1'b1, 1'b0)));
    wait_idle();
    controller_fail_reads[lines[2][29:0]] = 1;
    void'(read_expect(lines[2], dce_ref_model::read_error(dce_ref_model::PATH_MERGE, 1'b1, 1'b0)));
    void'(read_expect(lines[3], dce_ref_model::read_error(dce_ref_model::PATH_MERGE, 1'b0, 1'b0)));
    wait_idle();

    // A failed merge still wrote its line back
    for (int unsigned k = 0; k < 4; k++)
      void'(read_expect(lines[k], 1'b0));
    wait_idle();
    if (controller_fail_reads.num() != 0)
      fail($sformatf("%0d failed merge reads were armed and never read", controller_fail_reads.num()));
    far_in_order    = 1'b0;
    far_latency_min = 2;
    far_latency_max = 6;
  endtask

  // An eviction whose DRAM read fails still writes far memory
  task automatic case_evict_error();
    logic [33:0] line;
    line = make_line(0, 'h120, 'h31, 3);
    void'(request(line, 1'b1, 64'h0000_0000_FFFF_0000));
    wait_idle();
    controller_fail_reads[line[29:0]] = 1;
    for (int unsigned slot = 'h121; slot < 'h127; slot++)
      void'(request(make_line(0, slot, 'h31, 0), 1'b1, '1));
    wait_idle();
    if (controller_fail_reads.exists(line[29:0]))
      fail($sformatf("the eviction of line %h never read it from DRAM", line));
    controller_fail_reads.delete();
    void'(read_expect(line, 1'b0));
    wait_idle();
  endtask

  // A failed fetch for a tag miss and for a merge; the next read fetches again
  task automatic case_far_errors();
    logic [33:0] line;

    line = make_line(0, 'h130, 'h40, 0);
    far_fail_reads[line] = 1;
    void'(read_expect(line, dce_ref_model::read_error(dce_ref_model::PATH_FETCH, 1'b0, 1'b1)));
    wait_idle();
    void'(read_expect(line, 1'b0));
    wait_idle();

    line = make_line(0, 'h131, 'h41, 0);
    void'(request(line, 1'b1, 64'h0000_0000_0000_00F0));
    wait_idle();
    far_fail_reads[line] = 1;
    void'(read_expect(line, dce_ref_model::read_error(dce_ref_model::PATH_MERGE, 1'b0, 1'b1)));
    wait_idle();
    void'(read_expect(line, 1'b0));
    wait_idle();

    if (far_fail_reads.num() != 0)
      fail($sformatf("%0d failed far reads were armed and never read", far_fail_reads.num()));
  endtask

  // The block keeps the data returned with a failed DRAM read. A merge writes
  // it back where the line was valid, with the fill bytes elsewhere, reports
  // the error once and leaves the line whole, so the next read returns it
  // without error. An eviction sends it to far memory and reports nothing.
  // The controller model inverts these lines, so the returned bytes show.
  task automatic case_failed_read_data();
    logic [33:0]     merge_line;
    logic [33:0]     evict_line;
    logic [63:0]     merge_bytes;
    logic [63:0]     evict_bytes;
    longint unsigned errors_before;
    longint unsigned start;

    merge_bytes = 64'h0000_00FF_0000_0000;
    evict_bytes = 64'h0000_0000_0000_FF00;
    merge_line  = make_line(0, 'h140, 'h50, 1);
    evict_line  = make_line(0, 'h141, 'h51, 3);
    void'(request(merge_line, 1'b1, merge_bytes));
    void'(request(evict_line, 1'b1, evict_bytes));
    wait_idle();
    controller_fail_invert = 1'b1;

    // Merge: the error once, then the inverted bytes without error
    controller_fail_reads[merge_line[29:0]] = 1;
    void'(read_expect(merge_line, 1'b1));
    wait_idle();
    dce_ref_model::host_write(merge_line, ~dce_ref_model::host_value(merge_line), merge_bytes);
    void'(read_expect(merge_line, 1'b0));
    wait_idle();

    // Eviction by a write of another sector to the same slots
    record_far = 1'b1;
    far_events.delete();
    errors_before = read_error_count;
    controller_fail_reads[evict_line[29:0]] = 1;
    dce_ref_model::host_write(evict_line, ~dce_ref_model::host_value(evict_line), evict_bytes);
    void'(request(make_line(1, 'h141, 'h51, 0), 1'b1, '1));
    wait_idle();
    start = mem_cycle;
    while (far_requests(evict_line, 1'b1) == 0 && mem_cycle - start < 4000)
      @(posedge clk_mem);
    if (far_requests(evict_line, 1'b1) != 1)
      fail($sformatf("failed eviction read: line %h written %0d times to far memory", evict_line,
                     far_requests(evict_line, 1'b1)));
    if (read_error_count != errors_before)
      fail("failed eviction read: a host response reported the eviction's error");
    void'(read_expect(evict_line, 1'b0));
    wait_idle();

    record_far             = 1'b0;
    controller_fail_invert = 1'b0;
    if (controller_fail_reads.num() != 0)
      fail($sformatf("%0d failed reads of returned data were armed and never read", controller_fail_reads.num()));
  endtask

  task automatic test_errors();
    longint unsigned errors_before;

    case_dram_errors();
    case_merge_errors();
    case_evict_error();
    case_far_errors();
    case_failed_read_data();

    // Mixed traffic with rare failures
    traffic_space(3, 1, 4, 16, 4);
    write_percent            = 55;
    partial_percent          = 60;
    valid_percent            = 85;
    rsp_ready_percent        = 70;
    far_ready_percent        = 70;
    far_valid_percent        = 70;
    far_latency_min          = 2;
    far_latency_max          = 16;
    controller_error_percent = 3;
    far_error_percent        = 5;
    errors_before            = read_error_count;
    random_budget            = 2500;
    wait_issued();
    wait_idle();
    controller_error_percent = 0;
    far_error_percent        = 0;
    if (read_error_count == errors_before)
      fail("no failed DRAM or far read reached the host in mixed traffic");
    $display("note: %0d DRAM and %0d far reads failed, %0d host reads ended with an error", dram_error_count,
             far_error_count, read_error_count);
    read_back();
  endtask

  // ---------------------------------------------------------------------------
  // Held and stale responses
  // ---------------------------------------------------------------------------
  // Every read slot of one channel in use while its controller holds the
  // answers. A write follows the 23rd read, so slot 23 is offered in a cycle
  // that takes no read, and the next read comes alone. Once all 32 slots are
  // busy, one answer frees exactly one slot. Answers then pass one at a time
  // until every slot has been the only free one, and each time a waiting
  // read must take it. Each partition has its own slot table, so every
  // channel is filled in turn.
  task automatic case_read_slots(int unsigned channel);
    logic [15:0] status;
    int unsigned write_tag;
    controller_hold[channel] = 1'b1;
    for (int unsigned k = 0; k < 23; k++)
      void'(request(make_line(0, 'h200, 'h50 + k, channel), 1'b0, '0));
    write_tag = request(make_line(0, 'h201, 'h50, channel), 1'b1, 64'h0000_0000_0000_FFFF);
    wait_reads_held(channel, 23);
    wait_tag(write_tag);
    wait_mem(100);

    for (int unsigned k = 23; k < 36; k++)
      void'(request(make_line(0, 'h200, 'h50 + k, channel), 1'b0, '0));
    wait_reads_held(channel, 32);
    wait_mem(400);
    if (controller_reads[channel] != 32)
      fail($sformatf("channel %0d controller holds %0d reads, expected one for each of the 32 read slots",
                     channel, controller_reads[channel]));
    controller_hold_pass[channel] = 1;
    wait_mem(400);
    if (controller_reads[channel] != 32)
      fail($sformatf("channel %0d controller holds %0d reads after one answer, expected 32", channel,
                     controller_reads[channel]));
    repeat (200) @(posedge clk_ring);
    read_status(channel + 1, status);
    check_channel_status(channel, status, 32, "with 32 reads held");

    for (int unsigned k = 36; k < 68; k++) begin
      void'(request(make_line(0, 'h200, 'h50 + k, channel), 1'b0, '0));
      controller_hold_pass[channel] = 1;
      while (controller_hold_pass[channel] != 0)
        @(posedge clk_mem);
      wait_mem(1);
      wait_reads_held(channel, 32);
    end
    controller_hold[channel] = 1'b0;
    wait_idle();
  endtask

  // Reads held at the controller across rst_ctl_n are answered after new
  // reads took the same slots, and must be dropped. The two rounds differ by
  // one clk_ctl cycle of reset, so a generation bit that flips in every cycle
  // of the reset is caught in one of them.
  task automatic case_held_across_ctl_reset();
    logic [33:0] old_lines[3];
    logic [33:0] new_lines[3];
    real         length_ns[4];

    for (int unsigned k = 0; k < 3; k++) begin
      old_lines[k] = make_line(0, 'h210, 'h60 + k, 2);
      new_lines[k] = make_line(0, 'h210, 'h68 + k, 2);
      void'(request(old_lines[k], 1'b0, '0));
      void'(request(new_lines[k], 1'b0, '0));
    end
    wait_idle();

    for (int unsigned round = 0; round < 2; round++) begin
      controller_hold[2] = 1'b1;
      foreach (old_lines[k])
        void'(request(old_lines[k], 1'b0, '0));
      wait_reads_held(2, 3);
      length_ns = '{0.0, minimum_ns[RESET_CTL] + 2.0 * period_ns * round, 0.0, 0.0};
      apply_resets(4'b0010, length_ns);
      wait_ready();
      foreach (new_lines[k])
        void'(request(new_lines[k], 1'b0, '0));
      wait_reads_held(2, 6);
      controller_hold[2] = 1'b0;
      wait_idle();
    end
  endtask

  // A far read held across a far or ctl reset is answered after a new fetch
  // took the same entry with the next generation, and must be dropped
  task automatic case_late_far_response();
    logic [33:0] old_line;
    logic [33:0] new_line;
    logic [5:0]  old_entry;
    int unsigned old_tag;
    real         length_ns[4];

    far_in_order = 1'b1;
    for (int unsigned round = 0; round < 2; round++) begin
      wait_mem(200);
      old_line = make_line(0, 'h220 + round, 'h70 + 2 * round, 3);
      new_line = make_line(0, 'h220 + round, 'h71 + 2 * round, 3);
      far_hold = 1'b1;
      old_tag  = read_expect(old_line, 1'b1);
      wait_far_reads(1);
      old_entry = far_last_read_id[5:0];
      if (round == 0) begin
        length_ns = '{0.0, 0.0, minimum_ns[RESET_FAR], 0.0};
        apply_resets(4'b0100, length_ns);
        wait_tag(old_tag);
      end else begin
        length_ns = '{0.0, minimum_ns[RESET_CTL], 0.0, 0.0};
        apply_resets(4'b0010, length_ns);
        wait_ready();
      end
      void'(request(new_line, 1'b0, '0));
      wait_far_reads(2);
      if (far_last_read_id[5:0] != old_entry)
        fail($sformatf("the new fetch took entry %0d, not the held read's entry %0d", far_last_read_id[5:0],
                       old_entry));
      far_hold = 1'b0;
      wait_idle();
    end
    far_in_order = 1'b0;
  endtask

  // An eviction's far write held in the far request register through
  // rst_ctl_n is still offered, and far memory takes it only after a new
  // eviction has taken the same entry. That late acceptance belongs to the
  // old generation and must not count for the new eviction, so a write to
  // the newly evicted line stalls until far memory takes that line's own
  // write, and a read of the line then returns the evicted bytes.
  task automatic case_far_write_after_ctl_reset();
    logic [33:0]     old_line;
    logic [33:0]     new_line;
    logic [7:0]      stale_id;
    int unsigned     channel;
    int unsigned     access_tag;
    longint unsigned start;
    longint unsigned new_write_cycle;
    bit              new_write_seen;
    real             length_ns[4];

    read_case("far_write_after_ctl_reset");
    channel  = case_value("channel");
    old_line = make_line(case_value("victim_tag"), case_value("old_slot"), case_value("old_set"), channel);
    new_line = make_line(case_value("victim_tag"), case_value("new_slot"), case_value("new_set"), channel);

    // Old eviction, its far write left waiting for far_req_ready
    void'(request(old_line, 1'b1, case_value("old_enables")));
    wait_idle();
    far_ready_percent = 0;
    record_far        = 1'b1;
    far_events.delete();
    void'(request(make_line(case_value("evictor_tag"), case_value("old_slot"), case_value("old_set"),
                            case_value("evictor_channel")), 1'b1, '1));
    wait_idle();
    start = mem_cycle;
    while (!far_write_offered && mem_cycle - start < 4000)
      @(posedge clk_mem);
    if (!far_write_offered)
      fail("far write after rst_ctl_n: the old eviction's far write was never offered");
    stale_id = far_offered_id;

    // ctl reset while far memory holds far_req_ready low
    length_ns = '{0.0, 2.0 * period_ns * case_value("reset_ctl_cycles"), 0.0, 0.0};
    apply_resets(4'b0010, length_ns);
    wait_ready();
    if (!far_write_offered || far_offered_id !== stale_id)
      fail($sformatf("far write after rst_ctl_n: far write id %h no longer offered after the reset", stale_id));

    // New eviction of a line of the same quarter, its DRAM read held
    void'(request(new_line, 1'b1, case_value("new_enables")));
    wait_idle();
    controller_hold[channel] = 1'b1;
    void'(request(make_line(case_value("evictor_tag"), case_value("new_slot"), case_value("new_set"),
                            case_value("evictor_channel")), 1'b1, '1));
    wait_reads_held(channel, 1);
    wait_idle();

    // Far memory takes the old write
    far_ready_percent = 100;
    start = mem_cycle;
    while (far_events.size() == 0 && mem_cycle - start < 400)
      @(posedge clk_mem);
    if (far_events.size() != 1 || far_events[0].id !== stale_id || far_events[0].line !== old_line)
      fail($sformatf("far write after rst_ctl_n: far memory took %0d requests, expected only the old write id %h",
                     far_events.size(), stale_id));

    // A write to the new evicted line waits for that line's own far write
    access_tag = request(new_line, 1'b1, case_value("access_enables"));
    wait_mem(case_value("stall_cycles"));
    if (tag_done.exists(access_tag))
      fail($sformatf("far write after rst_ctl_n: a write to evicted line %h completed before far memory took the line's write",
                     new_line));
    controller_hold[channel] = 1'b0;
    wait_tag(access_tag);

    // The evicted bytes and the later write come back together
    void'(read_expect(new_line, 1'b0));
    wait_idle();

    new_write_seen  = 1'b0;
    new_write_cycle = 0;
    foreach (far_events[i])
      if (!new_write_seen && far_events[i].write && far_events[i].line == new_line) begin
        new_write_seen  = 1'b1;
        new_write_cycle = far_events[i].cycle;
        if (far_events[i].id[5:0] != stale_id[5:0])
          fail($sformatf("far write after rst_ctl_n: the new eviction took entry %0d, not the old write's entry %0d",
                         far_events[i].id[5:0], stale_id[5:0]));
        if (far_events[i].id[7:6] == stale_id[7:6])
          fail($sformatf("far write after rst_ctl_n: the new eviction's write has the old generation %0d",
                         stale_id[7:6]));
      end
    if (!new_write_seen)
      fail($sformatf("far write after rst_ctl_n: evicted line %h never reached far memory", new_line));
    else if (tag_done[access_tag] < new_write_cycle)
      fail($sformatf("far write after rst_ctl_n: the write to evicted line %h completed before its far write",
                     new_line));
    record_far = 1'b0;
    far_events.delete();
  endtask

  task automatic test_stale();
    for (int unsigned channel = 0; channel < 4; channel++)
      case_read_slots(channel);
    case_held_across_ctl_reset();
    case_late_far_response();
    case_far_write_after_ctl_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    trace_on = $value$plusargs("trace_slot=%h", trace_slot);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    seed         = {32'h9E3779B9, seed_value};
    random_state = seed ^ 64'hB7E151628AED2A6B;
    minimum_ns   = '{16.0 * period_ns, 16.0 * period_ns, 32.0 * period_ns, 40.0};

    power_up();
    case (test_name)
      "workload":                test_workload();
      "random":                  test_random();
      "evict":                   test_evict();
      "order":                   test_order();
      "reset_mem":               test_reset_alone(RESET_MEM);
      "reset_ctl":               test_reset_alone(RESET_CTL);
      "reset_far":               test_reset_alone(RESET_FAR);
      "reset_ring":              test_reset_ring();
      "reset_min":               test_reset_minimum();
      "errors":                  test_errors();
      "stale":                   test_stale();
      "far_write_reset":         case_far_write_after_ctl_reset();
      "lookup_after_allocation": test_lookup_after_allocation();
      default:                   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
