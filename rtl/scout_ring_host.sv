// Host side of the register ring, on ring_clk. A command taken from the host
// is held and offered to the core side with a level request; the response is
// taken once the core's acknowledge is seen, and the request then falls. No
// command is taken until the core side is seen active, which it is only out of
// reset and with the handshake idle, and a command under way when the core
// side is seen inactive is answered with an error.
module scout_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_cmd_valid,
  output logic        ring_cmd_ready,
  input  logic        ring_cmd_write,
  input  logic [7:0]  ring_cmd_addr,
  input  logic [31:0] ring_cmd_wdata,
  output logic        ring_rsp_valid,
  output logic        ring_rsp_error,
  output logic [31:0] ring_rsp_rdata,
  output logic        ring_active,
  output logic        request,
  output logic        command_write,
  output logic [2:0]  command_node,
  output logic [4:0]  command_reg,
  output logic [31:0] command_data,
  input  logic        core_active,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic acknowledge_seen;
  logic core_active_seen;
  logic accept;
  logic drop;
  logic complete;

  // Crossing from the core
  scout_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  scout_sync u_core_active_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_active),
    .q    (core_active_seen)
  );

  // Command port
  // The ready term on the acknowledge keeps a new command back until the core
  // side has finished the four phases of the last one, or has left reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  assign ring_cmd_ready = ring_active && core_active_seen && !acknowledge_seen && !request && !ring_rsp_valid;
  assign accept = ring_cmd_valid && ring_cmd_ready;

  // Command hold
  // The hold registers load only on a taken command and not during reset,
  // because the core side may still launch the last command after the ring
  // domain has entered reset. A read goes out with zero data, which the
  // serving slice node ORs its register value into.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      command_write <= ring_cmd_write;
      command_node <= ring_cmd_addr[7:5];
      command_reg <= ring_cmd_addr[4:0];
      command_data <= ring_cmd_write ? ring_cmd_wdata : 32'd0;
    end
  end

  // Handshake
  assign drop = request && !core_active_seen;
  assign complete = request && acknowledge_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (drop || complete) begin
      request <= 1'b0;
    end
  end

  // Response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rsp_valid <= 1'b0;
      ring_rsp_error <= 1'b0;
    end else begin
      ring_rsp_valid <= drop || complete;
      if (drop) begin
        ring_rsp_error <= 1'b1;
      end else if (complete) begin
        ring_rsp_error <= response_error;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (drop) begin
      ring_rsp_rdata <= 32'd0;
    end else if (complete) begin
      ring_rsp_rdata <= response_rdata;
    end
  end

endmodule
