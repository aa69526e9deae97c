// Crossing timer. We register the two start pins, accept a start only when at
// least 26 cycles have passed since the last accepted one, and number each
// accepted start with its bx and orbit. The numbers of the next start are
// prepared from the last ones in the cycle after each start, and each slice
// column keeps copies of them and of the start permission, so the broadcast to
// the slices needs only a gate behind local flops.
module scout_crossing_timer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        trig_bx_start,
  input  logic        trig_orbit_start,
  output logic        start,
  output logic [11:0] start_bx,
  output logic        start_allowed_next,
  output logic [11:0] bx_successor,
  output logic [31:0] orbit_successor,
  output logic        orbit_end,
  output logic [11:0] crossing_bx,
  output logic [31:0] crossing_orbit,
  output logic        start_error_event,
  output logic        orbit_error_event
);

  localparam logic [11:0] LAST_BX = 12'd3563;

  // A start is allowed again 26 cycles after the last accepted one
  localparam logic [4:0] HOLD_OFF = 5'd25;

  logic        bx_start_q;
  logic        orbit_start_q;
  logic        start_allowed;
  logic [4:0]  hold_off;
  logic [31:0] start_orbit;

  // Pin registers
  // They have no reset, so that nothing but the flop sits behind the pin.
  // Instead start_allowed is held low in reset and for the first cycle after
  // it, when the slices are still in reset.
  always_ff @(posedge core_clk) begin
    bx_start_q <= trig_bx_start;
    orbit_start_q <= trig_orbit_start;
  end

  // Start spacing
  assign start = bx_start_q && start_allowed;
  assign start_allowed_next = rst_n && !start && hold_off <= 5'd1;

  always_ff @(posedge core_clk) begin
    start_allowed <= start_allowed_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      hold_off <= 5'd0;
    else if (start)
      hold_off <= HOLD_OFF;
    else if (hold_off != 5'd0)
      hold_off <= hold_off - 5'd1;
  end

  // Crossing and orbit numbers
  assign start_bx = orbit_start_q ? 12'd0 : bx_successor;
  assign start_orbit = orbit_start_q || orbit_end ? orbit_successor : crossing_orbit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing_bx <= LAST_BX;
      crossing_orbit <= 32'hFFFF_FFFF;
    end else if (start) begin
      crossing_bx <= start_bx;
      crossing_orbit <= start_orbit;
    end
  end

  // The successors lag the numbers by a cycle, which the start spacing hides
  always_ff @(posedge core_clk) begin
    bx_successor <= crossing_bx == LAST_BX ? 12'd0 : crossing_bx + 12'd1;
    orbit_successor <= crossing_orbit + 32'd1;
    orbit_end <= crossing_bx == LAST_BX;
  end

  // Error events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_error_event <= 1'b0;
      orbit_error_event <= 1'b0;
    end else begin
      start_error_event <= bx_start_q && hold_off != 5'd0;
      orbit_error_event <= start && orbit_start_q && !orbit_end;
    end
  end

endmodule
