// ============================================================================
// phase_tb.sv : divider and phase flag alignment after every reset
// ============================================================================

`timescale 1ns/1ps

module phase_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  // The reset pins start high and fall just after time zero, because an
  // asynchronous clear acts only on a falling edge in simulation and the
  // divided clocks do not run during the mem reset.
  logic clk_mem    = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_mem_n  = 1'b1;
  logic rst_ctl_n  = 1'b1;
  logic rst_far_n  = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_mode  = 1'b0;

  initial begin
    #0.1;
    rst_mem_n  = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_far_n  = 1'b0;
    rst_ring_n = 1'b0;
  end

  always begin
    #0.454 clk_mem = 1'b1;
    #0.455 clk_mem = 1'b0;
  end

  initial begin
    #3.3;
    forever begin
      #5 clk_ring = ~clk_ring;
    end
  end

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
  // Downstream registers
  // ==========================================================================

  // The host port and fetch engine register the early phase signals once
  // more into the phase_ctl and phase_far pins. +shift_phase delays
  // mem_phase by one more cycle on its way to the partitions, a
  // misalignment that the checks must catch.
  logic shift_phase;
  logic mem_phase_late;
  logic channel_phase;
  logic phase_ctl;
  logic phase_far;

  always_ff @(posedge clk_mem) begin
    mem_phase_late <= mem_phase;
    phase_ctl      <= phase_ctl_early;
    phase_far      <= phase_far_early;
  end

  assign channel_phase = shift_phase ? mem_phase_late : mem_phase;

  // Partitions with idle ports, whose gearbox flags are probed below
  logic [3:0] ring_valid;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    dce_channel u_channel (
      .clk_mem        (clk_mem),
      .clk_ctl        (clk_ctl),
      .clk_ring       (clk_ring),
      .mem_rst_n      (mem_rst_n),
      .ctl_rst_n      (ctl_rst_n),
      .ring_rst_n     (ring_rst_n),
      .mem_phase      (channel_phase),
      .line_req_valid (1'b0),
      .line_req_ready (),
      .line_req_op    (3'd0),
      .line_req_addr  (32'd0),
      .line_req_data  (512'd0),
      .line_req_be    (64'd0),
      .line_req_id    (8'd0),
      .line_req_entry (6'd0),
      .line_rsp_valid (),
      .line_rsp_ready (1'b1),
      .line_rsp_kind  (),
      .line_rsp_data  (),
      .line_rsp_be    (),
      .line_rsp_id    (),
      .line_rsp_entry (),
      .line_rsp_error (),
      .mc_dn_valid    (),
      .mc_dn_beat     (),
      .mc_dn_mask     (),
      .mc_dn_credit   (1'b0),
      .mc_up_valid    (1'b0),
      .mc_up_beat     (320'd0),
      .mc_up_credit   (),
      .ring_in_valid  (1'b0),
      .ring_in_data   (8'd0),
      .ring_out_valid (ring_valid[channel]),
      .ring_out_data  (),
      .scan_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (5'd0),
      .scan_out       ()
    );
  end

  // Crossing registers: a divided-clock register must take the clk_mem
  // value from before the shared edge.
  int mem_count = 0;
  int ctl_sample;
  int far_sample;

  always_ff @(posedge clk_mem) begin
    mem_count <= mem_count + 1;
  end

  always_ff @(posedge clk_ctl) begin
    ctl_sample <= mem_count;
  end

  always_ff @(posedge clk_far) begin
    far_sample <= mem_count;
  end

  // ==========================================================================
  // Reference counts
  // ==========================================================================

  // mem_pin_edges: clk_mem edges with rst_mem_n high
  // run_edges: clk_mem edges with mem_rst_n high, so the dividers run
  // ctl_edges, far_edges, ring_edges: domain clock edges with the pin high
  int mem_pin_edges = 0;
  int run_edges     = 0;
  int ctl_edges     = 0;
  int far_edges     = 0;
  int ring_edges    = 0;

  always @(posedge clk_mem) begin
    mem_pin_edges <= rst_mem_n ? mem_pin_edges + 1 : 0;
    run_edges     <= mem_rst_n ? run_edges + 1 : 0;
  end

  always @(posedge clk_ctl or negedge rst_ctl_n or negedge mem_rst_n) begin
    if (!rst_ctl_n || !mem_rst_n) begin
      ctl_edges <= 0;
    end else begin
      ctl_edges <= ctl_edges + 1;
    end
  end

  always @(posedge clk_far or negedge rst_far_n or negedge mem_rst_n) begin
    if (!rst_far_n || !mem_rst_n) begin
      far_edges <= 0;
    end else begin
      far_edges <= far_edges + 1;
    end
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_edges <= 0;
    end else begin
      ring_edges <= ring_edges + 1;
    end
  end

  // Edges of each divided clock since its distributed reset was released
  int ctl_active_edges = 0;
  int far_active_edges = 0;

  always @(posedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_active_edges <= 0;
    end else begin
      ctl_active_edges <= ctl_active_edges + 1;
    end
  end

  always @(posedge clk_far or negedge far_rst_n) begin
    if (!far_rst_n) begin
      far_active_edges <= 0;
    end else begin
      far_active_edges <= far_active_edges + 1;
    end
  end

  // Expected far id generation: cleared by the mem reset, one step for each
  // reset of an active ctl or far domain
  int expected_gen = 0;
  int gen_steps    = 0;
  int last_step    = 0;

  always @(negedge mem_rst_n) begin
    expected_gen = 0;
  end

  always @(negedge ctl_rst_n) begin
    if (mem_rst_n && ctl_active_edges > 0) begin
      expected_gen = expected_gen + 1;
      gen_steps    = gen_steps + 1;
      last_step    = mem_count;
    end
  end

  always @(negedge far_rst_n) begin
    if (mem_rst_n && far_active_edges > 0) begin
      expected_gen = expected_gen + 1;
      gen_steps    = gen_steps + 1;
      last_step    = mem_count;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors        = 0;
  int phase_checks  = 0;
  int reset_checks  = 0;
  int shift_checks  = 0;
  int mem_releases  = 0;
  int ctl_releases  = 0;
  int far_releases  = 0;
  int ring_releases = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR at %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  // Reset release: exactly four edges of the domain clock after its pin
  always @(negedge clk_mem) begin
    check(mem_rst_n == (rst_mem_n && mem_pin_edges >= 4), "mem_rst_n not released after 4 clk_mem edges");
    check(ctl_rst_n == (ctl_edges >= 4), "ctl_rst_n not released after 4 clk_ctl edges");
    check(far_rst_n == (far_edges >= 4), "far_rst_n not released after 4 clk_far edges");
    reset_checks = reset_checks + 1;
  end

  always @(negedge clk_ring) begin
    check(ring_rst_n == (ring_edges >= 4), "ring_rst_n not released after 4 clk_ring edges");
  end

  always @(posedge mem_rst_n) mem_releases = mem_releases + 1;
  always @(posedge ctl_rst_n) ctl_releases = ctl_releases + 1;
  always @(posedge far_rst_n) far_releases = far_releases + 1;
  always @(posedge ring_rst_n) ring_releases = ring_releases + 1;

  // Reset assertion without a clock edge
  always @(negedge rst_mem_n) begin
    #0.001;
    check(!mem_rst_n && !ctl_rst_n && !far_rst_n, "rst_mem_n did not assert every clk_mem-derived reset at once");
    check(scan_mode || (!clk_ctl && !clk_far), "rst_mem_n did not stop the divided clocks at once");
  end

  always @(negedge rst_ctl_n) begin
    #0.001;
    check(!ctl_rst_n, "rst_ctl_n did not assert ctl_rst_n at once");
  end

  always @(negedge rst_far_n) begin
    #0.001;
    check(!far_rst_n, "rst_far_n did not assert far_rst_n at once");
  end

  always @(negedge rst_ring_n) begin
    #0.001;
    check(!ring_rst_n, "rst_ring_n did not assert ring_rst_n at once");
  end

  // Shift mode, checked in both halves of the clk_mem cycle
  always @(clk_mem) begin
    #0.1;
    if (scan_mode) begin
      check(clk_ctl == clk_mem && clk_far == clk_mem, "shift mode: divided clocks are not clk_mem");
    end
  end

  // Every copy of every gearbox flag, in mid clk_mem cycle
  bit phase_running;
  bit expected_flag;
  int flag_checks = 0;

  assign phase_running = !scan_mode && mem_rst_n && run_edges != 0;
  assign expected_flag = run_edges % 2 == 1;

  for (genvar channel = 0; channel < 4; channel++) begin : g_flags
    always @(negedge clk_mem) begin
      if (phase_running) begin
        check(expected_flag ? &g_channel[channel].u_channel.u_gearbox_down.phase_flag : ~|g_channel[channel].u_channel.u_gearbox_down.phase_flag,
              $sformatf("u_channel%0d.u_gearbox_down.phase_flag not high exactly in the first clk_mem cycle of clk_ctl", channel));
        check(expected_flag ? &g_channel[channel].u_channel.u_gearbox_up.phase_flag : ~|g_channel[channel].u_channel.u_gearbox_up.phase_flag,
              $sformatf("u_channel%0d.u_gearbox_up.phase_flag not high exactly in the first clk_mem cycle of clk_ctl", channel));
        flag_checks = flag_checks + 1;
      end
    end
  end

  // Phase, checked in mid clk_mem cycle. The first clk_mem cycle of a
  // divided-clock cycle is the one in which that clock is high and was low
  // in the cycle before.
  logic [1:0] previous_gen = 2'd0;
  bit         first_ctl;
  bit         first_far;

  always @(negedge clk_mem) begin
    if (scan_mode) begin
      shift_checks = shift_checks + 1;
    end else if (!mem_rst_n || run_edges == 0) begin
      check(!clk_ctl && !clk_far, "divided clocks not low before the dividers restart");
    end else begin
      first_ctl = run_edges % 2 == 1;
      first_far = run_edges % 4 == 1;
      check(clk_ctl == first_ctl, "clk_ctl out of phase with clk_mem");
      check(clk_far == ((run_edges - 1) % 4 < 2), "clk_far out of phase with clk_mem");
      check(mem_phase_ctl == first_ctl, "mem_phase_ctl not high in the first clk_mem cycle of clk_ctl");
      check(phase_ctl == first_ctl, "phase_ctl pin not high in the first clk_mem cycle of clk_ctl");
      check(phase_far == first_far, "phase_far pin not high in the first clk_mem cycle of clk_far");
      if (first_ctl) begin
        check(ctl_sample == mem_count - 1, "clk_ctl register took a clk_mem value from after the shared edge");
      end
      if (first_far) begin
        check(far_sample == mem_count - 1, "clk_far register took a clk_mem value from after the shared edge");
      end
      if (far_gen != previous_gen) begin
        check(!first_ctl, "far_gen changed on a clk_ctl rising edge");
      end
      if (mem_count - last_step > 6) begin
        check(far_gen == expected_gen[1:0], "far_gen does not count the ctl and far resets");
      end
      phase_checks = phase_checks + 1;
    end
    previous_gen = far_gen;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int seed = 1;

  function automatic int below(input int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Pins change between 20 and 420 ps after a clk_mem rising edge, or 0.5
  // to 4.5 ns after a clk_ring falling edge, so never on a clock edge.
  task automatic after_mem_edge();
    @(posedge clk_mem);
    #((20 + below(400)) / 1000.0);
  endtask

  task automatic after_ring_edge();
    @(negedge clk_ring);
    #((500 + below(4000)) / 1000.0);
  endtask

  task automatic wait_mem(input int cycles);
    repeat (cycles) @(posedge clk_mem);
  endtask

  // A domain is reset only while it is in reset or has run for two of its
  // cycles, so the generation count is exact.
  task automatic pulse_mem(input int cycles);
    after_mem_edge();
    rst_mem_n = 1'b0;
    wait_mem(cycles);
    after_mem_edge();
    rst_mem_n = 1'b1;
  endtask

  task automatic pulse_ctl(input int cycles);
    after_mem_edge();
    while (ctl_rst_n && ctl_active_edges < 2) begin
      after_mem_edge();
    end
    rst_ctl_n = 1'b0;
    wait_mem(cycles);
    after_mem_edge();
    rst_ctl_n = 1'b1;
  endtask

  task automatic pulse_far(input int cycles);
    after_mem_edge();
    while (far_rst_n && far_active_edges < 2) begin
      after_mem_edge();
    end
    rst_far_n = 1'b0;
    wait_mem(cycles);
    after_mem_edge();
    rst_far_n = 1'b1;
  endtask

  task automatic pulse_ring(input int cycles);
    after_ring_edge();
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    after_ring_edge();
    rst_ring_n = 1'b1;
  endtask

  // Minimum lengths in clk_mem cycles, and in clk_ring cycles for the ring
  localparam int MEM_MINIMUM  = 16;
  localparam int CTL_MINIMUM  = 16;
  localparam int FAR_MINIMUM  = 32;
  localparam int RING_MINIMUM = 4;

  // Release sequence after power-up, in clk_mem edges after rst_mem_n rises
  int  release_edge = 0;
  int  mem_release  = 0;
  int  ctl_start    = 0;
  int  far_start    = 0;
  int  ctl_release  = 0;
  int  far_release  = 0;
  bit  timing_done  = 1'b0;

  always @(posedge clk_mem) begin
    if (!timing_done && rst_mem_n) begin
      release_edge = release_edge + 1;
    end
  end

  initial begin
    wait (rst_mem_n);
    fork
      begin
        @(posedge mem_rst_n);
        mem_release = release_edge;
      end
      begin
        @(posedge clk_ctl);
        ctl_start = release_edge;
      end
      begin
        @(posedge clk_far);
        far_start = release_edge;
      end
      begin
        @(posedge ctl_rst_n);
        ctl_release = release_edge;
      end
      begin
        @(posedge far_rst_n);
        far_release = release_edge;
      end
    join
    timing_done = 1'b1;
  end

  int rounds   = 300;
  int choice;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    shift_phase = $test$plusargs("shift_phase");

    // Power-up: every pin released in the same clk_mem cycle
    wait_mem(20);
    after_mem_edge();
    rst_mem_n  = 1'b1;
    rst_ctl_n  = 1'b1;
    rst_far_n  = 1'b1;
    rst_ring_n = 1'b1;
    wait_mem(200);
    $display("release after rst_mem_n (clk_mem edges): mem_rst_n %0d, clk_ctl and clk_far first rise %0d and %0d, ctl_rst_n %0d, far_rst_n %0d",
             mem_release, ctl_start, far_start, ctl_release, far_release);

    // Each reset alone at its minimum length, then longer
    pulse_mem(MEM_MINIMUM);
    wait_mem(100);
    pulse_ctl(CTL_MINIMUM);
    wait_mem(100);
    pulse_far(FAR_MINIMUM);
    wait_mem(100);
    pulse_ring(RING_MINIMUM);
    wait_mem(100);
    pulse_mem(3 * MEM_MINIMUM);
    wait_mem(100);
    pulse_ctl(3 * CTL_MINIMUM);
    wait_mem(100);
    pulse_far(3 * FAR_MINIMUM);
    wait_mem(100);

    // Resets in random cycles, alone and overlapping
    repeat (rounds) begin
      choice = 1 + below(15);
      fork
        if (choice[0]) begin
          wait_mem(below(24));
          pulse_mem(MEM_MINIMUM + below(2 * MEM_MINIMUM));
        end
        if (choice[1]) begin
          wait_mem(below(24));
          pulse_ctl(CTL_MINIMUM + below(2 * CTL_MINIMUM));
        end
        if (choice[2]) begin
          wait_mem(below(24));
          pulse_far(FAR_MINIMUM + below(2 * FAR_MINIMUM));
        end
        if (choice[3]) begin
          pulse_ring(RING_MINIMUM + below(4));
        end
      join
      wait_mem(below(48));
    end
    wait_mem(100);

    // Shift mode: divided clocks replaced by clk_mem
    after_mem_edge();
    rst_mem_n = 1'b0;
    wait_mem(4);
    @(negedge clk_mem);
    #0.2;
    scan_mode = 1'b1;
    after_mem_edge();
    rst_mem_n = 1'b1;
    wait_mem(40);
    after_mem_edge();
    rst_mem_n = 1'b0;
    wait_mem(4);
    @(negedge clk_mem);
    #0.2;
    scan_mode = 1'b0;
    wait_mem(MEM_MINIMUM);
    after_mem_edge();
    rst_mem_n = 1'b1;
    wait_mem(200);

    // Verdict
    check(mem_release == 4 && ctl_start == 5 && far_start == 5, "release sequence after power-up");
    check(ctl_release == 11 && far_release == 17, "ctl and far release after power-up");
    check(gen_steps > 10, "too few generation steps exercised");
    check(shift_checks > 40, "shift mode not exercised");
    check(flag_checks > 4 * 10000, "gearbox flags not checked");
    $display("checks: %0d phase, %0d gearbox flag, %0d reset, %0d shift; releases: mem %0d, ctl %0d, far %0d, ring %0d; generation steps %0d",
             phase_checks, flag_checks, reset_checks, shift_checks, mem_releases, ctl_releases, far_releases, ring_releases, gen_steps);
    if (errors == 0) begin
      $display("PASS");
      $finish(0);
    end else begin
      $display("FAIL (%0d errors)", errors);
      $finish(0);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL (watchdog)");
    $finish(0);
  end

endmodule
