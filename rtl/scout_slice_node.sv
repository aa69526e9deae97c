// Register ring node of a slice. A valid frame that no node has served yet and
// that carries node 1 is served here: a read puts the register's value in the
// frame, a write is registered with the frame as a strobe and applied in the
// next cycle, and an unmapped register sets the frame's error. Every frame
// leaves two cycles later with its node field less one, so the four slices are
// identical and slice k serves node k+1.
module scout_slice_node (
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
  input  logic [7:0]  credit_count,
  input  logic        credit_enabled,
  input  logic [9:0]  buffer_fill,
  input  logic        lost_event,
  input  logic        truncated_event,
  input  logic        stray_beat,
  input  logic        record_malformed,
  output logic        credit_load,
  output logic [7:0]  credit_value
);

  localparam logic [31:0] SLICE_ID = 32'h5343_5301;

  localparam logic [4:0] REG_ID           = 5'h00;
  localparam logic [4:0] REG_SCRATCH      = 5'h01;
  localparam logic [4:0] REG_LINK_CREDITS = 5'h02;
  localparam logic [4:0] REG_BUFFER_FILL  = 5'h03;
  localparam logic [4:0] REG_LOST         = 5'h04;
  localparam logic [4:0] REG_TRUNCATED    = 5'h05;
  localparam logic [4:0] REG_STRAY_BEATS  = 5'h06;
  localparam logic [4:0] REG_MALFORMED    = 5'h07;
  localparam logic [4:0] REG_PT_ZERO_RULE = 5'h08;

  logic        hit;
  logic        hop_valid;
  logic        hop_write;
  logic [2:0]  hop_node;
  logic [4:0]  hop_reg;
  logic        hop_done;
  logic        hop_error;
  logic        read;
  logic        write;
  logic        mapped;
  logic [31:0] frame_data;
  logic        write_scratch;
  logic        write_credits;
  logic        write_lost;
  logic        write_truncated;
  logic        write_stray;
  logic        write_malformed;
  logic        read_id;
  logic        read_scratch;
  logic        read_credits;
  logic        read_fill;
  logic        read_lost;
  logic        read_truncated;
  logic        read_stray;
  logic        read_malformed;
  logic [7:0]  status_credit_count;
  logic        status_credit_enabled;
  logic [9:0]  status_fill;
  logic [31:0] read_value;
  logic        bank_enable;
  logic        bank_clk;
  logic [31:0] scratch;
  logic [31:0] lost_count;
  logic [31:0] truncated_count;
  logic [31:0] stray_count;
  logic [31:0] malformed_count;

  // Frame decode
  // The ring ports have only a quarter of the period inside the slice, so the
  // hop takes two registers: the compares sit between the input port and the
  // first, and the read value is merged between the two, leaving the output
  // ports straight on registers. A read frame carries zero data from the
  // master, so the value is simply ORed in.
  assign hit = ring_in_valid && !ring_in_done && ring_in_node == 3'd1;
  assign read = hit && !ring_in_write;
  assign write = hit && ring_in_write;
  assign mapped = ring_in_reg <= REG_PT_ZERO_RULE;

  // Ring hop
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      hop_valid <= ring_in_valid;
      ring_out_valid <= hop_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    hop_write <= ring_in_write;
    hop_node <= ring_in_node == 3'd0 ? 3'd0 : ring_in_node - 3'd1;
    hop_reg <= ring_in_reg;
    frame_data <= ring_in_data;
    hop_done <= ring_in_done || hit;
    hop_error <= ring_in_error || (hit && !mapped);
    read_id <= read && ring_in_reg == REG_ID;
    read_scratch <= read && ring_in_reg == REG_SCRATCH;
    read_credits <= read && ring_in_reg == REG_LINK_CREDITS;
    read_fill <= read && ring_in_reg == REG_BUFFER_FILL;
    read_lost <= read && ring_in_reg == REG_LOST;
    read_truncated <= read && ring_in_reg == REG_TRUNCATED;
    read_stray <= read && ring_in_reg == REG_STRAY_BEATS;
    read_malformed <= read && ring_in_reg == REG_MALFORMED;
    write_scratch <= write && ring_in_reg == REG_SCRATCH;
    write_credits <= write && ring_in_reg == REG_LINK_CREDITS;
    write_lost <= write && ring_in_reg == REG_LOST;
    write_truncated <= write && ring_in_reg == REG_TRUNCATED;
    write_stray <= write && ring_in_reg == REG_STRAY_BEATS;
    write_malformed <= write && ring_in_reg == REG_MALFORMED;
  end

  // Read merge
  // The back end's status is copied into this node every cycle, so that the
  // output side of the hop sees local registers alone. PT_ZERO_RULE is mapped
  // and reads as zero in this revision, so it has no select.
  always_ff @(posedge core_clk) begin
    status_credit_count <= credit_count;
    status_credit_enabled <= credit_enabled;
    status_fill <= buffer_fill;
  end

  always_comb begin
    read_value = 32'd0;
    if (read_id) read_value = read_value | SLICE_ID;
    if (read_scratch) read_value = read_value | scratch;
    if (read_credits) read_value = read_value | {23'd0, status_credit_enabled, status_credit_count};
    if (read_fill) read_value = read_value | {22'd0, status_fill};
    if (read_lost) read_value = read_value | lost_count;
    if (read_truncated) read_value = read_value | truncated_count;
    if (read_stray) read_value = read_value | stray_count;
    if (read_malformed) read_value = read_value | malformed_count;
  end

  always_ff @(posedge core_clk) begin
    ring_out_write <= hop_write;
    ring_out_node <= hop_node;
    ring_out_reg <= hop_reg;
    ring_out_data <= frame_data | read_value;
    ring_out_done <= hop_done;
    ring_out_error <= hop_error;
  end

  // Register bank
  // A write is applied one cycle after its frame passed, from the strobe
  // registered with the frame and the frame's data.
  assign bank_enable = write_scratch || write_lost || write_truncated || write_stray || write_malformed || lost_event || truncated_event || stray_beat || record_malformed || !rst_n;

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
      scratch <= frame_data;
    end
  end

  scout_event_counter u_lost (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (lost_event),
    .write     (write_lost),
    .write_data(frame_data),
    .count     (lost_count)
  );

  scout_event_counter u_truncated (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (truncated_event),
    .write     (write_truncated),
    .write_data(frame_data),
    .count     (truncated_count)
  );

  scout_event_counter u_stray (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (stray_beat),
    .write     (write_stray),
    .write_data(frame_data),
    .count     (stray_count)
  );

  scout_event_counter u_malformed (
    .clk       (bank_clk),
    .rst_n     (rst_n),
    .increment (record_malformed),
    .write     (write_malformed),
    .write_data(frame_data),
    .count     (malformed_count)
  );

  // Link credits
  assign credit_load = write_credits;
  assign credit_value = frame_data[7:0];

endmodule
