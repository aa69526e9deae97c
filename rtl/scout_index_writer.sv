// Index writer. Each slice's word counts pass a route register and land in one
// of two holding registers per slice, taken in turn, so a crossing's counts are
// kept while the next crossing's arrive. At every accepted start after the first
// we schedule the entry of the crossing before it, and ten cycles after the
// start at the pins we write its four count bytes with their check bits at
// address bx. We own the index memory's port and give the other cycles to the
// reader's requests.
module scout_index_writer (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic [3:0]      wc_valid,
  input  logic [3:0][4:0] wc_count,
  input  logic [3:0][2:0] wc_flags,
  input  logic            start,
  input  logic [11:0]     crossing_bx,
  input  logic            read_request,
  input  logic [11:0]     read_bx,
  output logic            write_event,
  output logic [11:0]     write_bx,
  output logic [1:0]      memory_enable,
  output logic            memory_write,
  output logic [10:0]     memory_address,
  output logic [38:0]     memory_write_data
);

  // The start reaches us one cycle after the pins and the port register adds
  // one more, so a count of 8 here puts the macro write 10 cycles after the
  // start at the pins.
  localparam logic [3:0] WRITE_DELAY = 4'd8;

  logic [3:0]            route_valid;
  logic [3:0][7:0]       route_count;
  logic [3:0]            arrival_slot;
  logic [3:0][7:0]       holding_even;
  logic [3:0][7:0]       holding_odd;
  logic                  crossing_seen;
  logic [3:0]            write_delay;
  logic                  write_slot;
  logic [31:0]           entry;

  // Route from the slices
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      route_valid <= 4'd0;
    else
      route_valid <= wc_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++)
      route_count[k] <= {wc_flags[k], wc_count[k]};
  end

  // Holding registers
  // A slice reports its crossings in order, one count each, so we take the
  // holding registers in turn. Bit 0 of bx would not do, because an orbit start
  // at an even bx gives two crossings in a row the same parity.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      arrival_slot <= 4'd0;
    else
      arrival_slot <= arrival_slot ^ route_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (route_valid[k] && !arrival_slot[k])
        holding_even[k] <= route_count[k];
      if (route_valid[k] && arrival_slot[k])
        holding_odd[k] <= route_count[k];
    end
  end

  // Write schedule
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing_seen <= 1'b0;
      write_delay <= 4'd0;
    end else if (start) begin
      crossing_seen <= 1'b1;
      write_delay <= crossing_seen ? WRITE_DELAY : 4'd0;
    end else if (write_delay != 4'd0) begin
      write_delay <= write_delay - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start)
      write_bx <= crossing_bx;
  end

  assign write_event = write_delay == 4'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      write_slot <= 1'b0;
    else if (write_event)
      write_slot <= !write_slot;
  end

  assign entry = write_slot ? holding_odd : holding_even;

  // Memory port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      memory_enable <= 2'b00;
      memory_write <= 1'b0;
    end else begin
      memory_enable[0] <= write_event ? !write_bx[11] : read_request && !read_bx[11];
      memory_enable[1] <= write_event ? write_bx[11] : read_request && read_bx[11];
      memory_write <= write_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_event) begin
      memory_address <= write_bx[10:0];
      memory_write_data <= {scout_index_code_pkg::check_bits(entry), entry};
    end else if (read_request) begin
      memory_address <= read_bx[10:0];
    end
  end

endmodule
