// Trigger input stage of one slice column. We register the slice's stream and
// our own copy of the two start pins, and keep local copies of the crossing
// timer's next start state, so that the accepted start and its numbers reach the
// slice from flops under its column, aligned with the registered beat.
module scout_trigger_input (
  input  logic         core_clk,
  input  logic         trig_valid,
  input  logic         trig_last,
  input  logic [255:0] trig_data,
  input  logic         trig_bx_start,
  input  logic         trig_orbit_start,
  input  logic         start_allowed_next,
  input  logic [11:0]  bx_successor,
  input  logic [31:0]  orbit_successor,
  input  logic [31:0]  crossing_orbit,
  input  logic         orbit_end,
  output logic         in_valid,
  output logic         in_last,
  output logic [255:0] in_data,
  output logic         in_start,
  output logic [11:0]  in_bx,
  output logic [31:0]  in_orbit
);

  logic        bx_start_q;
  logic        orbit_start_q;
  logic        start_allowed;
  logic [11:0] bx_successor_q;
  logic [31:0] orbit_successor_q;
  logic [31:0] crossing_orbit_q;
  logic        orbit_end_q;

  // Pin registers
  // No reset here, because a reset gate would sit behind the pin. The slice is
  // held in reset for a cycle longer than the top and ignores the stream
  // meanwhile, and start_allowed masks the start.
  always_ff @(posedge core_clk) begin
    in_valid <= trig_valid;
    in_last <= trig_last;
    in_data <= trig_data;
    bx_start_q <= trig_bx_start;
    orbit_start_q <= trig_orbit_start;
  end

  // Copies of the timer state
  // start_allowed is loaded from the same next state as the timer's own flop,
  // so the two agree in every cycle. The numbers change only in the cycles
  // after an accepted start and the next one comes 26 cycles later, so a copy
  // one cycle late is exact whenever it is used. Synthesis must keep this
  // module as a level of its own, or it merges the four columns' copies.
  always_ff @(posedge core_clk) begin
    start_allowed <= start_allowed_next;
    bx_successor_q <= bx_successor;
    orbit_successor_q <= orbit_successor;
    crossing_orbit_q <= crossing_orbit;
    orbit_end_q <= orbit_end;
  end

  // Start broadcast
  assign in_start = bx_start_q && start_allowed;
  assign in_bx = orbit_start_q ? 12'd0 : bx_successor_q;
  assign in_orbit = orbit_start_q || orbit_end_q ? orbit_successor_q : crossing_orbit_q;

endmodule
