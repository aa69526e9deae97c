// Register ring node of the top, node 0. It serves a valid frame that carries
// node 0 and has not been served, in the same way as a slice node, and passes
// every frame on unchanged otherwise, one cycle later. Its registers hold the
// crossing timing, the start and orbit errors and the index link's credits.
module scout_top_node (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [2:0]  ring_in_node,
  input  logic [4:0]  ring_in_reg,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  input  logic        ring_in_error,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [2:0]  ring_out_node,
  output logic [4:0]  ring_out_reg,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,
  output logic        ring_out_error,
  input  logic [11:0] crossing_bx,
  input  logic [31:0] crossing_orbit,
  input  logic        start_error_event,
  input  logic        orbit_error_event,
  input  logic        idx_gap_event,
  input  logic [7:0]  idx_credit_count,
  input  logic        idx_credit_enabled,
  output logic        idx_credit_load,
  output logic [7:0]  idx_credit_value
);

  localparam logic [31:0] UNIT_ID = 32'h5343_5501;

  localparam logic [4:0] REG_ID           = 5'h00;
  localparam logic [4:0] REG_SCRATCH      = 5'h01;
  localparam logic [4:0] REG_IDX_CREDITS  = 5'h02;
  localparam logic [4:0] REG_CROSSING     = 5'h03;
  localparam logic [4:0] REG_ORBIT        = 5'h04;
  localparam logic [4:0] REG_START_ERRORS = 5'h05;
  localparam logic [4:0] REG_ORBIT_ERRORS = 5'h06;
  localparam logic [4:0] REG_IDX_GAPS     = 5'h07;

  logic        hit;
  logic        write;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_scratch;
  logic        write_credits;
  logic        write_start_errors;
  logic        write_orbit_errors;
  logic        write_gaps;
  logic        bank_enable;
  logic        bank_clk;
  logic [31:0] scratch;
  logic [31:0] start_error_count;
  logic [31:0] orbit_error_count;
  logic [31:0] gap_count;

  // Frame decode
  assign hit = ring_in_valid && !ring_in_done && ring_in_node == 3'd0;
  assign write = hit && ring_in_write;

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (ring_in_reg)
      REG_ID:           read_value = UNIT_ID;
      REG_SCRATCH:      read_value = scratch;
      REG_IDX_CREDITS:  read_value = {23'd0, idx_credit_enabled, idx_credit_count};
      REG_CROSSING:     read_value = {20'd0, crossing_bx};
      REG_ORBIT:        read_value = crossing_orbit;
      REG_START_ERRORS: read_value = start_error_count;
      REG_ORBIT_ERRORS: read_value = orbit_error_count;
      REG_IDX_GAPS:     read_value = gap_count;
      default:          mapped = 1'b0;
    endcase
  end

  // Ring hop
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node <= ring_in_node;
    ring_out_reg <= ring_in_reg;
    ring_out_data <= hit && !ring_in_write ? read_value : ring_in_data;
    ring_out_done <= ring_in_done || hit;
    ring_out_error <= ring_in_error || (hit && !mapped);
    write_scratch <= write && ring_in_reg == REG_SCRATCH;
    write_credits <= write && ring_in_reg == REG_IDX_CREDITS;
    write_start_errors <= write && ring_in_reg == REG_START_ERRORS;
    write_orbit_errors <= write && ring_in_reg == REG_ORBIT_ERRORS;
    write_gaps <= write && ring_in_reg == REG_IDX_GAPS;
  end

  // Register bank
  // A write is applied one cycle after its frame passed, from the strobe
  // registered with the frame and the frame's data.
  assign bank_enable = write_scratch || write_start_errors || write_orbit_errors || write_gaps || start_error_event || orbit_error_event || idx_gap_event || !rst_n;

  scout_clock_gate u_bank_gate (
    .clk        (core_clk),
    .enable     (bank_enable),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= ring_out_data;
    end
  end

  scout_event_counter u_start_errors (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (start_error_event),
    .write     (write_start_errors),
    .write_data(ring_out_data),
    .count     (start_error_count)
  );

  scout_event_counter u_orbit_errors (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (orbit_error_event),
    .write     (write_orbit_errors),
    .write_data(ring_out_data),
    .count     (orbit_error_count)
  );

  scout_event_counter u_idx_gaps (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (idx_gap_event),
    .write     (write_gaps),
    .write_data(ring_out_data),
    .count     (gap_count)
  );

  // Index link credits
  assign idx_credit_load = write_credits;
  assign idx_credit_value = ring_out_data[7:0];

endmodule
