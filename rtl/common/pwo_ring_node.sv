// Register ring node
//
// Every byte on ring_in leaves on ring_out one ring_clk cycle later. A frame
// whose hop is 0 and whose done bit is clear is served here, other frames get
// their hop decreased. CTRL is copied to the core by a four-phase handshake
// after every write and whenever the core asks after its reset, and the two
// status bytes come back by a second handshake that runs all the time.
module pwo_ring_node #(
  parameter logic [7:0] NODE_ID = 8'hA1,
  parameter logic [7:0] CTRL_DEFAULT = 8'h03
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] cfg,
  output logic       cfg_applied,
  input  logic [7:0] status0,
  input  logic [7:0] status1
);

  logic [2:0] frame_phase;
  logic       in_frame;
  logic       frame_start;
  logic       frame_drop;
  logic       frame_target;
  logic       frame_write;
  logic [1:0] frame_address;
  logic       access_error;
  logic       serving;
  logic       ctrl_write;
  logic [7:0] ctrl;
  logic [7:0] read_data;
  logic [7:0] byte_out;
  logic [7:0] status_copy0;
  logic [7:0] status_copy1;

  logic       cfg_pending;
  logic       cfg_request;
  logic       cfg_start;
  logic [7:0] cfg_hold;
  logic       cfg_ack;
  logic       cfg_want;
  logic       cfg_ack_ring;
  logic       cfg_want_ring;
  logic       cfg_request_core;
  logic       ring_rst_n_core;

  logic        status_request;
  logic        status_start;
  logic [4:0]  status_settle;
  logic [15:0] status_hold;
  logic        status_ack;
  logic        status_ack_core;
  logic        status_request_ring;

  // Frame tracking
  assign in_frame = |frame_phase;
  assign frame_start = ring_in[7] && !in_frame;

  // The phase has no reset, so that a frame whose first byte arrives while
  // the node is in reset is followed to its end and dropped whole. With
  // ring_in idle it settles within three cycles.
  always_ff @(posedge ring_clk) begin
    frame_phase <= {frame_phase[1:0], frame_start};
  end

  always_ff @(posedge ring_clk) begin
    if (frame_start) begin
      frame_drop <= !ring_rst_n;
      frame_target <= !ring_in[5] && ring_in[3:0] == 4'd0;
      frame_write <= ring_in[6];
    end else if (!ring_rst_n) begin
      frame_drop <= 1'b1;
    end
    if (frame_phase[0]) begin
      frame_address <= ring_in[1:0];
      access_error <= ring_in > 8'd3 || (frame_write && ring_in != 8'd1);
    end
  end

  assign serving = frame_target && !frame_drop;
  assign ctrl_write = serving && frame_phase[1] && frame_write && !access_error;

  // Registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl <= CTRL_DEFAULT;
    end else if (ctrl_write) begin
      ctrl <= ring_in;
    end
  end

  always_comb begin
    case (frame_address)
      2'd0: read_data = NODE_ID;
      2'd1: read_data = ctrl;
      2'd2: read_data = status_copy0;
      default: read_data = status_copy1;
    endcase
  end

  // Byte pipeline
  always_comb begin
    byte_out = ring_in;
    if (frame_start) begin
      if (!ring_in[5] && ring_in[3:0] == 4'd0) begin
        byte_out[5] = 1'b1;
      end else if (!ring_in[5]) begin
        byte_out[3:0] = ring_in[3:0] - 4'd1;
      end
    end else if (in_frame && frame_drop) begin
      byte_out = 8'h00;
    end else if (frame_phase[1] && serving && !frame_write && !access_error) begin
      byte_out = read_data;
    end else if (frame_phase[2] && serving) begin
      byte_out = ring_in | (access_error ? 8'h02 : 8'h01);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= byte_out;
    end
  end

  // Configuration, ring side
  pwo_sync u_cfg_ack_sync (
    .clk      (ring_clk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_ring)
  );

  pwo_sync u_cfg_want_sync (
    .clk      (ring_clk),
    .async_in (cfg_want),
    .sync_out (cfg_want_ring)
  );

  assign cfg_start = !cfg_request && !cfg_ack_ring && (cfg_pending || cfg_want_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_pending <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      cfg_pending <= ctrl_write || (cfg_pending && !cfg_start);
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_request <= 1'b0;
      end
    end
  end

  // The hold register keeps its value through a ring reset, because the core
  // may still be sampling it when the request falls.
  always_ff @(posedge ring_clk) begin
    if (cfg_start) begin
      cfg_hold <= ctrl;
    end
  end

  // Configuration, core side
  pwo_sync u_cfg_request_sync (
    .clk      (clk),
    .async_in (cfg_request),
    .sync_out (cfg_request_core)
  );

  pwo_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_core)
  );

  // While the ring is in reset we take no request and drop the acknowledge.
  // A core that has not been configured since its own reset takes the
  // defaults, which are also what the ring holds when it comes out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= CTRL_DEFAULT;
      cfg_applied <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_want <= 1'b1;
    end else if (!ring_rst_n_core) begin
      cfg_ack <= 1'b0;
      if (!cfg_applied) begin
        cfg <= CTRL_DEFAULT;
        cfg_applied <= 1'b1;
        cfg_want <= 1'b0;
      end
    end else if (cfg_request_core && !cfg_ack) begin
      cfg <= cfg_hold;
      cfg_applied <= 1'b1;
      cfg_ack <= 1'b1;
      cfg_want <= 1'b0;
    end else if (!cfg_request_core && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // Status, core side
  pwo_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  assign status_start = !status_request && !status_ack_core && status_settle == 5'h1F;

  // After a core reset the request stays low for 31 more cycles. A core
  // reset can be as short as 16 cycles, less than the ring side may need to
  // see the request fall, and the hold register must not change before then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_settle <= 5'h00;
    end else begin
      if (status_settle != 5'h1F) begin
        status_settle <= status_settle + 5'h01;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold <= {status1, status0};
    end
  end

  // Status, ring side
  pwo_sync u_status_request_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      status_copy0 <= 8'h00;
      status_copy1 <= 8'h00;
    end else if (status_request_ring && !status_ack) begin
      status_ack <= 1'b1;
      status_copy0 <= status_hold[7:0];
      status_copy1 <= status_hold[15:8];
    end else if (!status_request_ring && status_ack) begin
      status_ack <= 1'b0;
    end
  end

endmodule
