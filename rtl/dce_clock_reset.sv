// ============================================================================
// dce_clock_reset.sv : clock dividers, reset synchronizers and phase flags
// ============================================================================

module dce_clock_reset
  import dce_pkg::*;
(
  input  logic       clk_mem,
  input  logic       clk_ring,
  input  logic       rst_mem_n,
  input  logic       rst_ctl_n,
  input  logic       rst_far_n,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  output logic       clk_ctl,
  output logic       clk_far,
  output logic       mem_rst_n,
  output logic       ctl_rst_n,
  output logic       far_rst_n,
  output logic       ring_rst_n,
  output logic       mem_phase,
  output logic       phase_ctl_early,
  output logic       phase_far_early,
  output logic       mem_phase_ctl,
  output logic [1:0] far_gen
);

  // ==========================================================================
  // Dividers and test clock muxes
  // ==========================================================================

  // Both dividers leave reset on the same clk_mem edge, so their first
  // rising edges coincide and every clk_far rising edge is a clk_ctl one.
  logic divider_rst_n;
  logic divided_ctl;
  logic divided_far;

  dce_clock_div #(
    .RATIO (2)
  ) u_divide_ctl (
    .clock         (clk_mem),
    .reset_n       (divider_rst_n),
    .divided_clock (divided_ctl)
  );

  dce_clock_div #(
    .RATIO (4)
  ) u_divide_far (
    .clock         (clk_mem),
    .reset_n       (divider_rst_n),
    .divided_clock (divided_far)
  );

  dce_clock_mux u_mux_ctl (
    .func_clock  (divided_ctl),
    .test_clock  (clk_mem),
    .test_select (scan_mode),
    .clock       (clk_ctl)
  );

  dce_clock_mux u_mux_far (
    .func_clock  (divided_far),
    .test_clock  (clk_mem),
    .test_select (scan_mode),
    .clock       (clk_far)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // rst_mem_n stops the divided clocks, so it also clears the ctl and far
  // synchronizers. They release a fixed number of divided-clock edges after
  // the dividers restart, and their domains see clock edges while in reset.
  logic mem_sync_n;
  logic ctl_sync_n;
  logic far_sync_n;
  logic ring_sync_n;
  logic ctl_clear_n;
  logic far_clear_n;

  assign ctl_clear_n = rst_ctl_n & divider_rst_n;
  assign far_clear_n = rst_far_n & divider_rst_n;

  dce_reset_sync u_sync_mem (
    .clock          (clk_mem),
    .reset_n        (rst_mem_n),
    .synced_reset_n (mem_sync_n)
  );

  dce_reset_sync u_sync_ctl (
    .clock          (clk_ctl),
    .reset_n        (ctl_clear_n),
    .synced_reset_n (ctl_sync_n)
  );

  dce_reset_sync u_sync_far (
    .clock          (clk_far),
    .reset_n        (far_clear_n),
    .synced_reset_n (far_sync_n)
  );

  dce_reset_sync u_sync_ring (
    .clock          (clk_ring),
    .reset_n        (rst_ring_n),
    .synced_reset_n (ring_sync_n)
  );

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // Each stage is cleared by its synchronizer, so assertion still reaches
  // every consumer without a clock.
  logic [RESET_STAGES-1:0] mem_stage;
  logic [RESET_STAGES-1:0] ctl_stage;
  logic [RESET_STAGES-1:0] far_stage;
  logic [RESET_STAGES-1:0] ring_stage;

  always_ff @(posedge clk_mem or negedge mem_sync_n) begin
    if (!mem_sync_n) begin
      mem_stage <= '0;
    end else begin
      mem_stage <= {mem_stage[RESET_STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_ctl or negedge ctl_sync_n) begin
    if (!ctl_sync_n) begin
      ctl_stage <= '0;
    end else begin
      ctl_stage <= {ctl_stage[RESET_STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_far or negedge far_sync_n) begin
    if (!far_sync_n) begin
      far_stage <= '0;
    end else begin
      far_stage <= {far_stage[RESET_STAGES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_ring or negedge ring_sync_n) begin
    if (!ring_sync_n) begin
      ring_stage <= '0;
    end else begin
      ring_stage <= {ring_stage[RESET_STAGES-2:0], 1'b1};
    end
  end

  // Copy of the last mem stage for the dividers and the ctl and far
  // clears, so mem_rst_n itself is used only as a synchronous reset.
  // mem_sync_n in the next value is 1 whenever the register is out of its
  // asynchronous clear, so the copy follows the stage exactly; it keeps
  // synthesis from merging the copy into mem_stage's last register. Merged,
  // the dividers' reset came through mem_rst_n's buffer tree, launched at
  // the clk_mem leaves' latency, and missed recovery at the dividers, which
  // take clk_mem ahead of the tree (-312 ps in R018, -59 ps in R020).
  always_ff @(posedge clk_mem or negedge mem_sync_n) begin
    if (!mem_sync_n) begin
      divider_rst_n <= 1'b0;
    end else begin
      divider_rst_n <= mem_stage[RESET_STAGES-2] & mem_sync_n;
    end
  end

  assign mem_rst_n  = mem_stage[RESET_STAGES-1];
  assign ctl_rst_n  = ctl_stage[RESET_STAGES-1];
  assign far_rst_n  = far_stage[RESET_STAGES-1];
  assign ring_rst_n = ring_stage[RESET_STAGES-1];

  // ==========================================================================
  // Phase registers
  // ==========================================================================

  // phase_count is the number of clk_mem edges since the dividers restarted,
  // modulo four. Each flag is one register stage ahead of the place where it
  // must be high in the first clk_mem cycle of a divided-clock cycle:
  // mem_phase and phase_ctl_early are each registered once more downstream,
  // mem_phase_ctl is used as it is.
  // phase_ctl_early toggles on itself. Taken from phase_count[0] like
  // mem_phase, it had the same next state and reset, synthesis merged the
  // two, and the sign-off comparison of the routed top with the RTL found no
  // partner for it (R029). phase_count counts every edge out of reset, so
  // the two sequences are the same.
  // mem_phase_ctl is phase_count[0] itself. As a register of its own it had
  // phase_count[0]'s next state and reset, synthesis merged the two, and the
  // comparison with the RTL failed on every register that reads the count
  // (R035).
  logic [1:0] phase_count;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      phase_count     <= 2'd0;
      mem_phase       <= 1'b1;
      phase_ctl_early <= 1'b1;
      phase_far_early <= 1'b1;
    end else begin
      phase_count     <= phase_count + 2'd1;
      mem_phase       <= phase_count[0];
      phase_ctl_early <= ~phase_ctl_early;
      phase_far_early <= phase_count == 2'd3;
    end
  end

  assign mem_phase_ctl = phase_count[0];

  // ==========================================================================
  // Far id generation
  // ==========================================================================

  // Counts assertions of the distributed ctl and far resets, so a reset
  // that finds its domain already in reset adds nothing. far_gen changes
  // only on clk_mem edges in mid clk_ctl cycle, so no divided-clock register
  // samples it while it changes.
  logic ctl_sensed_n;
  logic far_sensed_n;
  logic ctl_seen_n;
  logic far_seen_n;
  logic ctl_asserted;
  logic far_asserted;

  dce_sync #(
    .WIDTH (2)
  ) u_sense_resets (
    .clock    (clk_mem),
    .data_in  ({far_rst_n, ctl_rst_n}),
    .data_out ({far_sensed_n, ctl_sensed_n})
  );

  assign ctl_asserted = ctl_seen_n & ~ctl_sensed_n;
  assign far_asserted = far_seen_n & ~far_sensed_n;

  always_ff @(posedge clk_mem) begin
    if (!mem_rst_n) begin
      ctl_seen_n <= 1'b0;
      far_seen_n <= 1'b0;
      far_gen    <= 2'd0;
    end else if (mem_phase_ctl) begin
      ctl_seen_n <= ctl_sensed_n;
      far_seen_n <= far_sensed_n;
      far_gen    <= far_gen + {1'b0, ctl_asserted} + {1'b0, far_asserted};
    end
  end

endmodule
