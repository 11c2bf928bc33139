// ============================================================================
// fatimar_dce_tb.sv : Fatimar-DCE top-level testbench
// ============================================================================

`timescale 1ns/1ps

module fatimar_dce_tb;

  import dce_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk_mem  = 1'b0;
  logic clk_ring = 1'b0;
  real  period_ns;
  real  high_ns;
  real  low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk_mem = 1'b1;
      #(high_ns) clk_mem = 1'b0;
    end
  end

  // clk_ring is asynchronous; its first edge is placed off the clk_mem grid
  initial begin
    #3.141;
    forever #5 clk_ring = ~clk_ring;
  end

  always @(posedge clk_mem)
    mem_cycle <= mem_cycle + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         rst_mem_n;
  logic         rst_ctl_n;
  logic         rst_far_n;
  logic         rst_ring_n;
  logic [63:0]  seed;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [33:0]  host_req_addr;
  logic [511:0] host_req_data;
  logic [63:0]  host_req_be;
  logic [7:0]   host_req_id;
  logic         host_req_write;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [511:0] host_rsp_data;
  logic [7:0]   host_rsp_id;
  logic         host_rsp_write;
  logic         host_rsp_error;

  logic         far_req_valid;
  logic         far_req_ready;
  logic [33:0]  far_req_addr;
  logic [511:0] far_req_data;
  logic [63:0]  far_req_be;
  logic [7:0]   far_req_id;
  logic         far_req_write;
  logic         far_rsp_valid;
  logic         far_rsp_ready;
  logic [511:0] far_rsp_data;
  logic [7:0]   far_rsp_id;
  logic         far_rsp_error;

  logic         mc_dn_valid[4];
  logic [319:0] mc_dn_beat[4];
  logic [31:0]  mc_dn_mask[4];
  logic         mc_dn_credit[4];
  logic         mc_up_valid[4];
  logic [319:0] mc_up_beat[4];
  logic         mc_up_credit[4];

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         phase_ctl;
  logic         phase_far;
  logic [24:0]  scan_out;

  fatimar_dce dut (
    .clk_mem         (clk_mem),
    .clk_ring        (clk_ring),
    .rst_mem_n       (rst_mem_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_far_n       (rst_far_n),
    .rst_ring_n      (rst_ring_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_be     (host_req_be),
    .host_req_id     (host_req_id),
    .host_req_write  (host_req_write),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_id     (host_rsp_id),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_error  (host_rsp_error),
    .far_req_valid   (far_req_valid),
    .far_req_ready   (far_req_ready),
    .far_req_addr    (far_req_addr),
    .far_req_data    (far_req_data),
    .far_req_be      (far_req_be),
    .far_req_id      (far_req_id),
    .far_req_write   (far_req_write),
    .far_rsp_valid   (far_rsp_valid),
    .far_rsp_ready   (far_rsp_ready),
    .far_rsp_data    (far_rsp_data),
    .far_rsp_id      (far_rsp_id),
    .far_rsp_error   (far_rsp_error),
    .mc0_dn_valid    (mc_dn_valid[0]),
    .mc0_dn_beat     (mc_dn_beat[0]),
    .mc0_dn_mask     (mc_dn_mask[0]),
    .mc0_dn_credit   (mc_dn_credit[0]),
    .mc0_up_valid    (mc_up_valid[0]),
    .mc0_up_beat     (mc_up_beat[0]),
    .mc0_up_credit   (mc_up_credit[0]),
    .mc1_dn_valid    (mc_dn_valid[1]),
    .mc1_dn_beat     (mc_dn_beat[1]),
    .mc1_dn_mask     (mc_dn_mask[1]),
    .mc1_dn_credit   (mc_dn_credit[1]),
    .mc1_up_valid    (mc_up_valid[1]),
    .mc1_up_beat     (mc_up_beat[1]),
    .mc1_up_credit   (mc_up_credit[1]),
    .mc2_dn_valid    (mc_dn_valid[2]),
    .mc2_dn_beat     (mc_dn_beat[2]),
    .mc2_dn_mask     (mc_dn_mask[2]),
    .mc2_dn_credit   (mc_dn_credit[2]),
    .mc2_up_valid    (mc_up_valid[2]),
    .mc2_up_beat     (mc_up_beat[2]),
    .mc2_up_credit   (mc_up_credit[2]),
    .mc3_dn_valid    (mc_dn_valid[3]),
    .mc3_dn_beat     (mc_dn_beat[3]),
    .mc3_dn_mask     (mc_dn_mask[3]),
    .mc3_dn_credit   (mc_dn_credit[3]),
    .mc3_up_valid    (mc_up_valid[3]),
    .mc3_up_beat     (mc_up_beat[3]),
    .mc3_up_credit   (mc_up_credit[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .phase_ctl       (phase_ctl),
    .phase_far       (phase_far),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (25'd0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------
  dce_host_driver u_host (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_far_n       (rst_far_n),
    .phase_ctl       (phase_ctl),
    .seed            (seed),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_be     (host_req_be),
    .host_req_id     (host_req_id),
    .host_req_write  (host_req_write),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_id     (host_rsp_id),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_error  (host_rsp_error)
  );

  dce_far_model u_far (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .rst_far_n       (rst_far_n),
    .phase_far       (phase_far),
    .seed            (seed),
    .far_req_valid   (far_req_valid),
    .far_req_ready   (far_req_ready),
    .far_req_addr    (far_req_addr),
    .far_req_data    (far_req_data),
    .far_req_be      (far_req_be),
    .far_req_id      (far_req_id),
    .far_req_write   (far_req_write),
    .far_rsp_valid   (far_rsp_valid),
    .far_rsp_ready   (far_rsp_ready),
    .far_rsp_data    (far_rsp_data),
    .far_rsp_id      (far_rsp_id),
    .far_rsp_error   (far_rsp_error)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_controller
    dce_controller_model #(
      .CHANNEL (channel)
    ) u_controller (
      .clk_mem       (clk_mem),
      .rst_mem_n     (rst_mem_n),
      .seed          (seed),
      .mc_dn_valid   (mc_dn_valid[channel]),
      .mc_dn_beat    (mc_dn_beat[channel]),
      .mc_dn_mask    (mc_dn_mask[channel]),
      .mc_dn_credit  (mc_dn_credit[channel]),
      .mc_up_valid   (mc_up_valid[channel]),
      .mc_up_beat    (mc_up_beat[channel]),
      .mc_up_credit  (mc_up_credit[channel])
    );
  end

  dce_ring_driver u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  dce_test_program u_program (
    .clk_mem         (clk_mem),
    .clk_ring        (clk_ring),
    .phase_far       (phase_far),
    .host_req_ready  (host_req_ready),
    .rst_mem_n       (rst_mem_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_far_n       (rst_far_n),
    .rst_ring_n      (rst_ring_n),
    .seed            (seed)
  );

  // ---------------------------------------------------------------------------
  // Ports quiet in reset
  // ---------------------------------------------------------------------------
  // The reset pins assert asynchronously, so every ready and valid output
  // must be low at the next clock edge and shortly after the pin falls.
  bit checks_on = 1'b0;

  initial #2 checks_on = 1'b1;

  task automatic check_quiet(string when);
    if ((!rst_mem_n || !rst_ctl_n) && (host_req_ready || host_rsp_valid))
      fail($sformatf("host port ready %0d valid %0d %s in ctl reset", host_req_ready, host_rsp_valid, when));
    if ((!rst_mem_n || !rst_far_n) && (far_req_valid || far_rsp_ready))
      fail($sformatf("far port valid %0d ready %0d %s in far reset", far_req_valid, far_rsp_ready, when));
    if (!rst_mem_n)
      for (int channel = 0; channel < 4; channel++)
        if (mc_dn_valid[channel] || mc_up_credit[channel])
          fail($sformatf("controller link %0d valid %0d credit %0d %s in mem reset", channel,
                         mc_dn_valid[channel], mc_up_credit[channel], when));
  endtask

  always @(posedge clk_mem)
    if (checks_on)
      check_quiet("at a clock edge");

  always @(negedge rst_mem_n or negedge rst_ctl_n or negedge rst_far_n) begin
    #0.02;
    if (checks_on)
      check_quiet("just after the reset pin fell");
  end

  always @(posedge clk_ring)
    if (checks_on && !rst_ring_n && ring_out_valid)
      fail("ring_out_valid high in ring reset");

  always @(negedge rst_ring_n) begin
    #0.02;
    if (checks_on && ring_out_valid)
      fail("ring_out_valid high just after the ring reset pin fell");
  end

  // ---------------------------------------------------------------------------
  // Qualifiers after reset
  // ---------------------------------------------------------------------------
  // From the end of its domain's reset until the first response or far
  // request, host_rsp_write, host_rsp_error and far_req_write are 0.
  bit host_after_reset = 1'b0;
  bit far_after_reset  = 1'b0;

  always @(posedge clk_mem) begin
    if (!rst_mem_n || !rst_ctl_n)
      host_after_reset = 1'b1;
    else if (host_rsp_valid)
      host_after_reset = 1'b0;
    else if (host_after_reset && host_req_ready && (host_rsp_write || host_rsp_error))
      fail($sformatf("host_rsp_write %0d host_rsp_error %0d before the first response after reset",
                     host_rsp_write, host_rsp_error));

    if (!rst_mem_n || !rst_far_n)
      far_after_reset = 1'b1;
    else if (far_req_valid)
      far_after_reset = 1'b0;
    else if (far_after_reset && far_rsp_ready && far_req_write)
      fail("far_req_write 1 before the first far request after reset");
  end

  // ---------------------------------------------------------------------------
  // Phase outputs
  // ---------------------------------------------------------------------------
  // While the dividers are stopped the phase outputs only hold a constant.
  // From their first change after rst_mem_n, phase_ctl alternates and
  // phase_far is high in every fourth cycle, with phase_ctl.
  int unsigned phase_state    = 0;
  logic        phase_ctl_last = 1'b0;
  int unsigned far_distance   = 0;

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      phase_state = 0;
    end else if (phase_state == 0) begin
      if (phase_ctl != phase_ctl_last) begin
        phase_state  = 1;
        far_distance = 0;
      end
    end else begin
      far_distance++;
      if (phase_ctl == phase_ctl_last)
        fail($sformatf("phase_ctl %0d in two clk_mem cycles in a row", phase_ctl));
      if (phase_far && !phase_ctl)
        fail("phase_far high without phase_ctl");
      if (phase_far) begin
        if (phase_state == 2 && far_distance != 4)
          fail($sformatf("phase_far high %0d clk_mem cycles after the last time", far_distance));
        phase_state  = 2;
        far_distance = 0;
      end else if (far_distance >= 4) begin
        fail("phase_far missing in a clk_far cycle");
        far_distance = 0;
      end
    end
    phase_ctl_last = phase_ctl;
  end

endmodule
