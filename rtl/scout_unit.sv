// Scouting stream unit. Four slices record the trigger streams of one crossing
// each and send them on their own links. The top registers the trigger inputs
// under each slice, numbers the crossings, keeps the orbit index of the slices'
// word counts with its own credited link, and runs the register ring from the
// host port through its own node and the four slices.
module scout_unit (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         trig0_valid,
  input  logic         trig0_last,
  input  logic [255:0] trig0_data,
  input  logic         trig1_valid,
  input  logic         trig1_last,
  input  logic [255:0] trig1_data,
  input  logic         trig2_valid,
  input  logic         trig2_last,
  input  logic [255:0] trig2_data,
  input  logic         trig3_valid,
  input  logic         trig3_last,
  input  logic [255:0] trig3_data,
  input  logic         trig_bx_start,
  input  logic         trig_orbit_start,
  output logic         link0_valid,
  output logic         link0_last,
  output logic [127:0] link0_data,
  input  logic         link0_credit,
  output logic         link1_valid,
  output logic         link1_last,
  output logic [127:0] link1_data,
  input  logic         link1_credit,
  output logic         link2_valid,
  output logic         link2_last,
  output logic [127:0] link2_data,
  input  logic         link2_credit,
  output logic         link3_valid,
  output logic         link3_last,
  output logic [127:0] link3_data,
  input  logic         link3_credit,
  output logic         idx_valid,
  output logic         idx_last,
  output logic [31:0]  idx_data,
  input  logic         idx_credit,
  input  logic         ring_cmd_valid,
  output logic         ring_cmd_ready,
  input  logic         ring_cmd_write,
  input  logic [7:0]   ring_cmd_addr,
  input  logic [31:0]  ring_cmd_wdata,
  output logic         ring_rsp_valid,
  output logic         ring_rsp_error,
  output logic [31:0]  ring_rsp_rdata,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                   core_reset_synced_n;
  logic                   core_reset_n;
  logic                   ring_reset_n;

  logic                   start;
  logic [11:0]            start_bx;
  logic                   start_allowed_next;
  logic [11:0]            bx_successor;
  logic [31:0]            orbit_successor;
  logic                   orbit_end;
  logic [11:0]            crossing_bx;
  logic [31:0]            crossing_orbit;
  logic                   start_error_event;
  logic                   orbit_error_event;

  logic [3:0]             trig_valid;
  logic [3:0]             trig_last;
  logic [3:0][255:0]      trig_data;
  logic [3:0]             slice_valid;
  logic [3:0]             slice_last;
  logic [3:0][255:0]      slice_data;
  logic [3:0]             slice_start;
  logic [3:0][11:0]       slice_bx;
  logic [3:0][31:0]       slice_orbit;
  logic [3:0]             link_valid;
  logic [3:0]             link_last;
  logic [3:0][127:0]      link_data;
  logic [3:0]             link_credit;
  logic [3:0]             wc_valid;
  logic [3:0][4:0]        wc_count;
  logic [3:0][2:0]        wc_flags;
  logic [3:0]             wc_parity;

  // Ring hops: 0 enters the top node, 1 to 4 enter slices 0 to 3, 5 leaves
  // slice 3 and 6 returns to the master
  logic [6:0]             hop_valid;
  logic [6:0]             hop_write;
  logic [6:0][2:0]        hop_node;
  logic [6:0][4:0]        hop_reg;
  logic [6:0][31:0]       hop_data;
  logic [6:0]             hop_done;
  logic [6:0]             hop_error;

  logic                   write_event;
  logic [11:0]            write_bx;
  logic                   read_request;
  logic [11:0]            read_bx;
  logic [1:0]             memory_enable;
  logic                   memory_write;
  logic [10:0]            memory_address;
  logic [38:0]            memory_write_data;
  logic [1:0][38:0]       memory_read_data;

  logic                   idx_credit_load;
  logic [7:0]             idx_credit_value;
  logic [7:0]             idx_credit_count;
  logic                   idx_credit_enabled;
  logic                   idx_gap_event;

  // Resets
  // The distribution register after the synchroniser feeds the top's logic and
  // the four slices, which register it once more.
  scout_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_synced_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_synced_n;
  end

  scout_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // Crossing timing
  scout_crossing_timer u_crossing_timer (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .trig_bx_start     (trig_bx_start),
    .trig_orbit_start  (trig_orbit_start),
    .start             (start),
    .start_bx          (start_bx),
    .start_allowed_next(start_allowed_next),
    .bx_successor      (bx_successor),
    .orbit_successor   (orbit_successor),
    .orbit_end         (orbit_end),
    .crossing_bx       (crossing_bx),
    .crossing_orbit    (crossing_orbit),
    .start_error_event (start_error_event),
    .orbit_error_event (orbit_error_event)
  );

  // Slice columns
  assign trig_valid[0] = trig0_valid;
  assign trig_last[0] = trig0_last;
  assign trig_data[0] = trig0_data;
  assign link0_valid = link_valid[0];
  assign link0_last = link_last[0];
  assign link0_data = link_data[0];
  assign link_credit[0] = link0_credit;

  assign trig_valid[1] = trig1_valid;
  assign trig_last[1] = trig1_last;
  assign trig_data[1] = trig1_data;
  assign link1_valid = link_valid[1];
  assign link1_last = link_last[1];
  assign link1_data = link_data[1];
  assign link_credit[1] = link1_credit;

  assign trig_valid[2] = trig2_valid;
  assign trig_last[2] = trig2_last;
  assign trig_data[2] = trig2_data;
  assign link2_valid = link_valid[2];
  assign link2_last = link_last[2];
  assign link2_data = link_data[2];
  assign link_credit[2] = link2_credit;

  assign trig_valid[3] = trig3_valid;
  assign trig_last[3] = trig3_last;
  assign trig_data[3] = trig3_data;
  assign link3_valid = link_valid[3];
  assign link3_last = link_last[3];
  assign link3_data = link_data[3];
  assign link_credit[3] = link3_credit;

  scout_trigger_input u_trigger_input0 (
    .core_clk          (core_clk),
    .trig_valid        (trig_valid[0]),
    .trig_last         (trig_last[0]),
    .trig_data         (trig_data[0]),
    .trig_bx_start     (trig_bx_start),
    .trig_orbit_start  (trig_orbit_start),
    .start_allowed_next(start_allowed_next),
    .bx_successor      (bx_successor),
    .orbit_successor   (orbit_successor),
    .crossing_orbit    (crossing_orbit),
    .orbit_end         (orbit_end),
    .in_valid          (slice_valid[0]),
    .in_last           (slice_last[0]),
    .in_data           (slice_data[0]),
    .in_start          (slice_start[0]),
    .in_bx             (slice_bx[0]),
    .in_orbit          (slice_orbit[0])
  );

  scout_trigger_input u_trigger_input1 (
    .core_clk          (core_clk),
    .trig_valid        (trig_valid[1]),
    .trig_last         (trig_last[1]),
    .trig_data         (trig_data[1]),
    .trig_bx_start     (trig_bx_start),
    .trig_orbit_start  (trig_orbit_start),
    .start_allowed_next(start_allowed_next),
    .bx_successor      (bx_successor),
    .orbit_successor   (orbit_successor),
    .crossing_orbit    (crossing_orbit),
    .orbit_end         (orbit_end),
    .in_valid          (slice_valid[1]),
    .in_last           (slice_last[1]),
    .in_data           (slice_data[1]),
    .in_start          (slice_start[1]),
    .in_bx             (slice_bx[1]),
    .in_orbit          (slice_orbit[1])
  );

  scout_trigger_input u_trigger_input2 (
    .core_clk          (core_clk),
    .trig_valid        (trig_valid[2]),
    .trig_last         (trig_last[2]),
    .trig_data         (trig_data[2]),
    .trig_bx_start     (trig_bx_start),
    .trig_orbit_start  (trig_orbit_start),
    .start_allowed_next(start_allowed_next),
    .bx_successor      (bx_successor),
    .orbit_successor   (orbit_successor),
    .crossing_orbit    (crossing_orbit),
    .orbit_end         (orbit_end),
    .in_valid          (slice_valid[2]),
    .in_last           (slice_last[2]),
    .in_data           (slice_data[2]),
    .in_start          (slice_start[2]),
    .in_bx             (slice_bx[2]),
    .in_orbit          (slice_orbit[2])
  );

  scout_trigger_input u_trigger_input3 (
    .core_clk          (core_clk),
    .trig_valid        (trig_valid[3]),
    .trig_last         (trig_last[3]),
    .trig_data         (trig_data[3]),
    .trig_bx_start     (trig_bx_start),
    .trig_orbit_start  (trig_orbit_start),
    .start_allowed_next(start_allowed_next),
    .bx_successor      (bx_successor),
    .orbit_successor   (orbit_successor),
    .crossing_orbit    (crossing_orbit),
    .orbit_end         (orbit_end),
    .in_valid          (slice_valid[3]),
    .in_last           (slice_last[3]),
    .in_data           (slice_data[3]),
    .in_start          (slice_start[3]),
    .in_bx             (slice_bx[3]),
    .in_orbit          (slice_orbit[3])
  );

  scout_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (),
    .in_valid     (slice_valid[0]),
    .in_last      (slice_last[0]),
    .in_data      (slice_data[0]),
    .in_start     (slice_start[0]),
    .in_bx        (slice_bx[0]),
    .in_orbit     (slice_orbit[0]),
    .link_valid   (link_valid[0]),
    .link_last    (link_last[0]),
    .link_data    (link_data[0]),
    .link_credit  (link_credit[0]),
    .wc_valid     (wc_valid[0]),
    .wc_count     (wc_count[0]),
    .wc_flags     (wc_flags[0]),
    .wc_parity    (wc_parity[0]),
    .ring_in_valid (hop_valid[1]),
    .ring_in_write (hop_write[1]),
    .ring_in_node  (hop_node[1]),
    .ring_in_reg   (hop_reg[1]),
    .ring_in_data  (hop_data[1]),
    .ring_in_done  (hop_done[1]),
    .ring_in_error (hop_error[1]),
    .ring_out_valid(hop_valid[2]),
    .ring_out_write(hop_write[2]),
    .ring_out_node (hop_node[2]),
    .ring_out_reg  (hop_reg[2]),
    .ring_out_data (hop_data[2]),
    .ring_out_done (hop_done[2]),
    .ring_out_error(hop_error[2])
  );

  scout_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (),
    .in_valid     (slice_valid[1]),
    .in_last      (slice_last[1]),
    .in_data      (slice_data[1]),
    .in_start     (slice_start[1]),
    .in_bx        (slice_bx[1]),
    .in_orbit     (slice_orbit[1]),
    .link_valid   (link_valid[1]),
    .link_last    (link_last[1]),
    .link_data    (link_data[1]),
    .link_credit  (link_credit[1]),
    .wc_valid     (wc_valid[1]),
    .wc_count     (wc_count[1]),
    .wc_flags     (wc_flags[1]),
    .wc_parity    (wc_parity[1]),
    .ring_in_valid (hop_valid[2]),
    .ring_in_write (hop_write[2]),
    .ring_in_node  (hop_node[2]),
    .ring_in_reg   (hop_reg[2]),
    .ring_in_data  (hop_data[2]),
    .ring_in_done  (hop_done[2]),
    .ring_in_error (hop_error[2]),
    .ring_out_valid(hop_valid[3]),
    .ring_out_write(hop_write[3]),
    .ring_out_node (hop_node[3]),
    .ring_out_reg  (hop_reg[3]),
    .ring_out_data (hop_data[3]),
    .ring_out_done (hop_done[3]),
    .ring_out_error(hop_error[3])
  );

  scout_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (),
    .in_valid     (slice_valid[2]),
    .in_last      (slice_last[2]),
    .in_data      (slice_data[2]),
    .in_start     (slice_start[2]),
    .in_bx        (slice_bx[2]),
    .in_orbit     (slice_orbit[2]),
    .link_valid   (link_valid[2]),
    .link_last    (link_last[2]),
    .link_data    (link_data[2]),
    .link_credit  (link_credit[2]),
    .wc_valid     (wc_valid[2]),
    .wc_count     (wc_count[2]),
    .wc_flags     (wc_flags[2]),
    .wc_parity    (wc_parity[2]),
    .ring_in_valid (hop_valid[3]),
    .ring_in_write (hop_write[3]),
    .ring_in_node  (hop_node[3]),
    .ring_in_reg   (hop_reg[3]),
    .ring_in_data  (hop_data[3]),
    .ring_in_done  (hop_done[3]),
    .ring_in_error (hop_error[3]),
    .ring_out_valid(hop_valid[4]),
    .ring_out_write(hop_write[4]),
    .ring_out_node (hop_node[4]),
    .ring_out_reg  (hop_reg[4]),
    .ring_out_data (hop_data[4]),
    .ring_out_done (hop_done[4]),
    .ring_out_error(hop_error[4])
  );

  scout_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (),
    .in_valid     (slice_valid[3]),
    .in_last      (slice_last[3]),
    .in_data      (slice_data[3]),
    .in_start     (slice_start[3]),
    .in_bx        (slice_bx[3]),
    .in_orbit     (slice_orbit[3]),
    .link_valid   (link_valid[3]),
    .link_last    (link_last[3]),
    .link_data    (link_data[3]),
    .link_credit  (link_credit[3]),
    .wc_valid     (wc_valid[3]),
    .wc_count     (wc_count[3]),
    .wc_flags     (wc_flags[3]),
    .wc_parity    (wc_parity[3]),
    .ring_in_valid (hop_valid[4]),
    .ring_in_write (hop_write[4]),
    .ring_in_node  (hop_node[4]),
    .ring_in_reg   (hop_reg[4]),
    .ring_in_data  (hop_data[4]),
    .ring_in_done  (hop_done[4]),
    .ring_in_error (hop_error[4]),
    .ring_out_valid(hop_valid[5]),
    .ring_out_write(hop_write[5]),
    .ring_out_node (hop_node[5]),
    .ring_out_reg  (hop_reg[5]),
    .ring_out_data (hop_data[5]),
    .ring_out_done (hop_done[5]),
    .ring_out_error(hop_error[5])
  );

  // Orbit index
  scout_index_writer u_index_writer (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .wc_valid         (wc_valid),
    .wc_count         (wc_count),
    .wc_flags         (wc_flags),
    .start            (start),
    .crossing_bx      (crossing_bx),
    .read_request     (read_request),
    .read_bx          (read_bx),
    .write_event      (write_event),
    .write_bx         (write_bx),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_write_data(memory_write_data)
  );

  scout_index_ram u_index_ram0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .enable    (memory_enable[0]),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_read_data[0])
  );

  scout_index_ram u_index_ram1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .enable    (memory_enable[1]),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_read_data[1])
  );

  scout_index_reader u_index_reader (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .write_event   (write_event),
    .write_bx      (write_bx),
    .read_request  (read_request),
    .read_bx       (read_bx),
    .read_data0    (memory_read_data[0]),
    .read_data1    (memory_read_data[1]),
    .idx_valid     (idx_valid),
    .idx_last      (idx_last),
    .idx_data      (idx_data),
    .idx_credit    (idx_credit),
    .credit_load   (idx_credit_load),
    .credit_value  (idx_credit_value),
    .credit_count  (idx_credit_count),
    .credit_enabled(idx_credit_enabled),
    .gap_event     (idx_gap_event)
  );

  // Register ring
  scout_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .ring_cmd_valid (ring_cmd_valid),
    .ring_cmd_ready (ring_cmd_ready),
    .ring_cmd_write (ring_cmd_write),
    .ring_cmd_addr  (ring_cmd_addr),
    .ring_cmd_wdata (ring_cmd_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_error (ring_rsp_error),
    .ring_rsp_rdata (ring_rsp_rdata),
    .frame_out_valid(hop_valid[0]),
    .frame_out_write(hop_write[0]),
    .frame_out_node (hop_node[0]),
    .frame_out_reg  (hop_reg[0]),
    .frame_out_data (hop_data[0]),
    .frame_out_done (hop_done[0]),
    .frame_out_error(hop_error[0]),
    .frame_in_valid (hop_valid[6]),
    .frame_in_write (hop_write[6]),
    .frame_in_node  (hop_node[6]),
    .frame_in_reg   (hop_reg[6]),
    .frame_in_data  (hop_data[6]),
    .frame_in_done  (hop_done[6]),
    .frame_in_error (hop_error[6])
  );

  scout_top_node u_top_node (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .ring_in_valid     (hop_valid[0]),
    .ring_in_write     (hop_write[0]),
    .ring_in_node      (hop_node[0]),
    .ring_in_reg       (hop_reg[0]),
    .ring_in_data      (hop_data[0]),
    .ring_in_done      (hop_done[0]),
    .ring_in_error     (hop_error[0]),
    .ring_out_valid    (hop_valid[1]),
    .ring_out_write    (hop_write[1]),
    .ring_out_node     (hop_node[1]),
    .ring_out_reg      (hop_reg[1]),
    .ring_out_data     (hop_data[1]),
    .ring_out_done     (hop_done[1]),
    .ring_out_error    (hop_error[1]),
    .crossing_bx       (crossing_bx),
    .crossing_orbit    (crossing_orbit),
    .start_error_event (start_error_event),
    .orbit_error_event (orbit_error_event),
    .idx_gap_event     (idx_gap_event),
    .idx_credit_count  (idx_credit_count),
    .idx_credit_enabled(idx_credit_enabled),
    .idx_credit_load   (idx_credit_load),
    .idx_credit_value  (idx_credit_value)
  );

  scout_ring_return u_ring_return (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .frame_in_valid (hop_valid[5]),
    .frame_in_write (hop_write[5]),
    .frame_in_node  (hop_node[5]),
    .frame_in_reg   (hop_reg[5]),
    .frame_in_data  (hop_data[5]),
    .frame_in_done  (hop_done[5]),
    .frame_in_error (hop_error[5]),
    .frame_out_valid(hop_valid[6]),
    .frame_out_write(hop_write[6]),
    .frame_out_node (hop_node[6]),
    .frame_out_reg  (hop_reg[6]),
    .frame_out_data (hop_data[6]),
    .frame_out_done (hop_done[6]),
    .frame_out_error(hop_error[6])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 18'd0;

  // Word-count budget
  // A slice's count must be in the writer's holding register by the 8th cycle
  // after the record's last beat at the pins: one cycle in the input register,
  // four in the slice, one on the route, one in the holding register and one
  // spare. Counted from the registered beat, the count is then due at the
  // slice's port within 5 cycles. We tell the crossings apart by bx parity, so
  // that a record cut short by a start and the new record that ends on the same
  // beat are checked separately.
  localparam logic [2:0] COUNT_OVERDUE = 3'd6;

  for (genvar k = 0; k < 4; k++) begin : gen_count_budget
    logic            record_open;
    logic            record_parity;
    logic            beat_closes;
    logic            beat_parity;
    logic [1:0]      closed;
    logic [1:0][2:0] count_age;

    assign beat_closes = slice_valid[k] && slice_last[k] && (record_open || start);
    assign beat_parity = start ? start_bx[0] : record_parity;
    assign closed[0] = (start && record_open && !record_parity) || (beat_closes && !beat_parity);
    assign closed[1] = (start && record_open && record_parity) || (beat_closes && beat_parity);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        record_open <= 1'b0;
      end else if (start) begin
        record_open <= !(slice_valid[k] && slice_last[k]);
        record_parity <= start_bx[0];
      end else if (beat_closes) begin
        record_open <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      for (int p = 0; p < 2; p++) begin
        if (!core_reset_n)
          count_age[p] <= 3'd0;
        else if (closed[p])
          count_age[p] <= 3'd1;
        else if (wc_valid[k] && wc_parity[k] == p[0])
          count_age[p] <= 3'd0;
        else if (count_age[p] != 3'd0)
          count_age[p] <= count_age[p] + 3'd1;
      end
    end

    // The raw reset pin also disables the check, because the budget counters
    // start unknown and only the pin is known low before the synchroniser acts.
    count_in_time: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_n)
      count_age[0] != COUNT_OVERDUE && count_age[1] != COUNT_OVERDUE);
  end

endmodule
