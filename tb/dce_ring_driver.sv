// ============================================================================
// dce_ring_driver.sv : Fatimar-DCE testbench register ring driver and checker
// ============================================================================

`timescale 1ns/1ps

// The ring passes the top node and the four partitions in order, one clk_ring
// register each, so a byte driven after edge n leaves ring_out after edge n+5
// and is sampled at edge n+6.

module dce_ring_driver
  import dce_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       rst_ring_n,

  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int NODES   = 5;
  localparam int LATENCY = NODES + 1;
  localparam int SETTLE  = 6;

  typedef struct {
    logic [7:0]      value;
    logic [7:0]      care;
    longint unsigned arrival;
    bit              lenient;
    ring_frame_t     frame;
  } expected_t;

  expected_t       expected[$];
  logic [7:0]      scratch[NODES] = '{default: 8'd0};
  longint unsigned edge_count     = 0;
  longint unsigned release_edge   = 0;
  bit              in_reset       = 1'b0;
  bit              data_next      = 1'b0;
  logic [7:0]      data_byte      = 8'd0;
  int unsigned     idle           = 0;
  bit              valid_out      = 1'b0;
  logic [7:0]      byte_out       = 8'd0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  end

  // ---------------------------------------------------------------------------
  // What the ring makes of a frame; status bytes go to ring_status_data
  // ---------------------------------------------------------------------------
  task automatic pass_frame(input ring_frame_t frame, input bit apply, output ring_frame_t result,
                            output logic [7:0] data_care);
    logic       done;
    logic [2:0] hop;
    logic       write;
    logic [2:0] index;
    logic [7:0] data;
    {done, hop, write, index} = frame.header;
    data      = frame.data;
    data_care = 8'hFF;
    for (int node = 0; node < NODES; node++) begin
      if (done)
        continue;
      if (hop != 0) begin
        hop--;
        continue;
      end
      done = 1'b1;
      if (write) begin
        if (index == 3'd1 && apply)
          scratch[node] = data;
      end else begin
        case (index)
          3'd0:       data = 8'hDC;
          3'd1:       data = scratch[node];
          3'd2, 3'd3: data_care = 8'h00;
          default:    data = 8'h00;
        endcase
      end
    end
    result.header = {done, hop, write, index};
    result.data   = data;
  endtask

  // ---------------------------------------------------------------------------
  // Per clk_ring edge
  // ---------------------------------------------------------------------------
  always @(posedge clk_ring) begin
    ring_frame_t frame;
    ring_frame_t result;
    logic [7:0]  care;
    bit          lenient;

    edge_count++;

    if (!rst_ring_n) begin
      if (!in_reset)
        for (int node = 0; node < NODES; node++)
          scratch[node] = 8'd0;
      in_reset = 1'b1;
      expected.delete();
    end else begin
      if (in_reset)
        release_edge = edge_count;
      in_reset = 1'b0;

      // Output check
      while (expected.size() > 0 && expected[0].arrival < edge_count)
        void'(expected.pop_front());
      if (expected.size() > 0 && expected[0].arrival == edge_count) begin
        if (ring_out_valid && (ring_out_data & expected[0].care) == (expected[0].value & expected[0].care)) begin
          ring_frames_out++;
          ring_last_data = ring_out_data;
          if (expected[0].care == 8'h00)
            ring_status_data.push_back(ring_out_data);
        end else if (!expected[0].lenient) begin
          if (!ring_out_valid)
            fail($sformatf("ring byte %h missing at ring_out", expected[0].value));
          else
            fail($sformatf("ring_out byte %h, expected %h (frame %h %h in)", ring_out_data, expected[0].value,
                           expected[0].frame.header, expected[0].frame.data));
        end
        void'(expected.pop_front());
      end else if (ring_out_valid && edge_count > release_edge + LATENCY + SETTLE) begin
        fail($sformatf("ring_out byte %h that no frame explains", ring_out_data));
      end
    end

    // Next byte; frames sent in reset are lost and expect nothing
    valid_out = 1'b0;
    if (data_next) begin
      valid_out = 1'b1;
      byte_out  = data_byte;
      data_next = 1'b0;
      idle      = 0;
    end else if (ring_queue.size() > 0 && idle >= ring_gap) begin
      frame     = ring_queue.pop_front();
      valid_out = 1'b1;
      byte_out  = frame.header;
      data_byte = frame.data;
      data_next = 1'b1;
      if (!in_reset) begin
        lenient = (edge_count <= release_edge + SETTLE);
        pass_frame(frame, !lenient, result, care);
        expected.push_back('{value: result.header, care: 8'hFF, arrival: edge_count + LATENCY, lenient: lenient,
                             frame: frame});
        expected.push_back('{value: result.data, care: care, arrival: edge_count + LATENCY + 1, lenient: lenient,
                             frame: frame});
      end
    end else begin
      idle++;
    end
    ring_expected = expected.size() + ring_queue.size() + data_next;
  end

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  always @(negedge clk_ring) begin
    ring_in_valid <= valid_out;
    ring_in_data  <= byte_out;
  end

endmodule
