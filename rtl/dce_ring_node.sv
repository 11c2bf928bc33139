// ============================================================================
// dce_ring_node.sv : register ring node with status snapshot
// ============================================================================

module dce_ring_node (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        clk_func,
  input  logic        func_rst_n,
  input  logic [15:0] status,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam logic [7:0] IDENTIFIER = 8'hDC;

  localparam logic [2:0] INDEX_IDENTIFIER   = 3'd0;
  localparam logic [2:0] INDEX_SCRATCH      = 3'd1;
  localparam logic [2:0] INDEX_STATUS_LOW   = 3'd2;
  localparam logic [2:0] INDEX_STATUS_HIGH  = 3'd3;

  // ==========================================================================
  // Status snapshot, functional side
  // ==========================================================================

  // Toggle handshake. The functional side captures status when a new
  // request arrives, and the ring side takes status_hold only after the
  // acknowledge has come back, so status_hold is stable when it is read.
  logic        request_toggle;
  logic        request_func;
  logic        acknowledge_toggle;
  logic        acknowledge_ring;
  logic [15:0] status_hold;
  logic [15:0] status_snapshot;

  dce_sync u_sync_request (
    .clock    (clk_func),
    .data_in  (request_toggle),
    .data_out (request_func)
  );

  always_ff @(posedge clk_func) begin
    if (!func_rst_n) begin
      acknowledge_toggle <= 1'b0;
      status_hold        <= 16'd0;
    end else if (request_func != acknowledge_toggle) begin
      acknowledge_toggle <= request_func;
      status_hold        <= status;
    end
  end

  // ==========================================================================
  // Status snapshot, ring side
  // ==========================================================================

  dce_sync u_sync_acknowledge (
    .clock    (clk_ring),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      request_toggle  <= 1'b0;
      status_snapshot <= 16'd0;
    end else if (acknowledge_ring == request_toggle) begin
      request_toggle  <= ~request_toggle;
      status_snapshot <= status_hold;
    end
  end

  // ==========================================================================
  // Frame parsing
  // ==========================================================================

  // Valid bytes alternate between header and data, and an idle cycle always
  // makes the next valid byte a header.
  logic       data_expected;
  logic       own_frame;
  logic       own_write;
  logic [2:0] own_index;
  logic       header_done;
  logic [2:0] header_hop;
  logic       header_write;
  logic [2:0] header_index;
  logic       header_own;
  logic [7:0] header_forward;
  logic [7:0] register_value;
  logic [7:0] data_forward;
  logic       scratch_write;
  logic [7:0] scratch;

  assign header_done  = ring_in_data[7];
  assign header_hop   = ring_in_data[6:4];
  assign header_write = ring_in_data[3];
  assign header_index = ring_in_data[2:0];
  assign header_own   = ~header_done & (header_hop == 3'd0);

  // Header forwarding
  always_comb begin
    if (header_done) begin
      header_forward = ring_in_data;
    end else if (header_own) begin
      header_forward = {1'b1, 3'd0, header_write, header_index};
    end else begin
      header_forward = {1'b0, header_hop - 3'd1, header_write, header_index};
    end
  end

  // Register read
  always_comb begin
    case (own_index)
      INDEX_IDENTIFIER:  register_value = IDENTIFIER;
      INDEX_SCRATCH:     register_value = scratch;
      INDEX_STATUS_LOW:  register_value = status_snapshot[7:0];
      INDEX_STATUS_HIGH: register_value = status_snapshot[15:8];
      default:           register_value = 8'd0;
    endcase
  end

  assign data_forward  = (own_frame & ~own_write) ? register_value : ring_in_data;
  assign scratch_write = ring_in_valid & data_expected & own_frame & own_write & (own_index == INDEX_SCRATCH);

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  logic       out_valid_q;
  logic [7:0] out_data_q;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      out_valid_q   <= 1'b0;
      out_data_q    <= 8'd0;
      data_expected <= 1'b0;
      own_frame     <= 1'b0;
      own_write     <= 1'b0;
      own_index     <= 3'd0;
      scratch       <= 8'd0;
    end else begin
      out_valid_q   <= ring_in_valid;
      data_expected <= ring_in_valid & ~data_expected;
      if (ring_in_valid) begin
        out_data_q <= data_expected ? data_forward : header_forward;
      end
      if (ring_in_valid & ~data_expected) begin
        own_frame <= header_own;
        own_write <= header_write;
        own_index <= header_index;
      end
      if (scratch_write) begin
        scratch <= ring_in_data;
      end
    end
  end

  // Low while the ring reset is asserted, even with clk_ring stopped
  assign ring_out_valid = out_valid_q & ring_rst_n;
  assign ring_out_data  = out_data_q;

endmodule
