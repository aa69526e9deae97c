// Core side of the register ring. When the host side's request is seen, the
// held command goes out as one frame, and its return is registered and turned
// into the response: a frame that no node served is an error. The response is
// loaded into registers that no reset clears, and the acknowledge rises with
// it and falls once the request has fallen. After a reset of either domain, a
// request is taken only once it has been seen low with the ring side active.
module scout_ring_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        ring_active,
  input  logic        command_write,
  input  logic [2:0]  command_node,
  input  logic [4:0]  command_reg,
  input  logic [31:0] command_data,
  output logic        core_active,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        frame_out_valid,
  output logic        frame_out_write,
  output logic [2:0]  frame_out_node,
  output logic [4:0]  frame_out_reg,
  output logic [31:0] frame_out_data,
  output logic        frame_out_done,
  output logic        frame_out_error,
  input  logic        frame_in_valid,
  input  logic        frame_in_write,
  input  logic [2:0]  frame_in_node,
  input  logic [4:0]  frame_in_reg,
  input  logic [31:0] frame_in_data,
  input  logic        frame_in_done,
  input  logic        frame_in_error
);

  logic        request_seen;
  logic        ring_active_seen;
  logic        armed;
  logic        in_flight;
  logic        launch;
  logic        returned;
  logic        return_valid;
  logic        return_clk;
  logic        return_write;
  logic [31:0] return_data;
  logic        return_done;
  logic        return_error;

  // Crossing from the host side
  scout_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  scout_sync u_ring_active_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_active),
    .q    (ring_active_seen)
  );

  // Arming
  // A request still high from before a reset must not run again, so the side
  // is armed only by seeing the request low, with no frame of its own left on
  // the ring. The host side takes no command until it sees the core armed,
  // whatever the ratio of the two clocks.
  assign core_active = armed;
  assign launch = armed && request_seen && !in_flight && !acknowledge;
  assign returned = in_flight && return_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_active_seen) begin
      armed <= 1'b0;
    end else if (!request_seen && !in_flight && !acknowledge) begin
      armed <= 1'b1;
    end
  end

  // Frame launch
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_out_valid <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      frame_out_valid <= launch;
      if (launch) begin
        in_flight <= 1'b1;
      end else if (return_valid) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch) begin
      frame_out_write <= command_write;
      frame_out_node <= command_node;
      frame_out_reg <= command_reg;
      frame_out_data <= command_data;
    end
  end

  assign frame_out_done = 1'b0;
  assign frame_out_error = 1'b0;

  // Frame return
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= frame_in_valid;
    end
  end

  scout_clock_gate u_return_gate (
    .clk        (core_clk),
    .enable     (frame_in_valid || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_write <= frame_in_write;
    return_data <= frame_in_data;
    return_done <= frame_in_done;
    return_error <= frame_in_error;
  end

  // Response
  // The response registers have no reset. An acknowledge already on its way
  // through the host side's synchroniser when the core resets must still find
  // the data that it was raised with.
  always_ff @(posedge core_clk) begin
    if (returned) begin
      response_error <= return_error || !return_done;
      response_rdata <= return_write || return_error || !return_done ? 32'd0 : return_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (returned) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
