// Index reader. We follow the writer through the orbit, read each stored entry
// in the cycles that the writer leaves free, correct it and queue it for the
// index link, with an orbit marker ahead of each entry of bx 0 and after each
// gap beat that resumes in a later orbit than the last marker. An entry is read
// only against a credit held, and whenever the read still finds it, so an entry
// read before the store that takes its address leaves after that store. When
// the writer, a whole orbit ahead, overwrites the entry that we would read next,
// we step past it and owe a gap beat, which leaves after the entries already
// read and before anything but the marker of an earlier gap beat's orbit.
module scout_index_reader (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        write_event,
  input  logic [11:0] write_bx,
  output logic        read_request,
  output logic [11:0] read_bx,
  input  logic [38:0] read_data0,
  input  logic [38:0] read_data1,
  output logic        idx_valid,
  output logic        idx_last,
  output logic [31:0] idx_data,
  input  logic        idx_credit,
  input  logic        credit_load,
  input  logic [7:0]  credit_value,
  output logic [7:0]  credit_count,
  output logic        credit_enabled,
  output logic        gap_event
);

  localparam logic [11:0] ORBIT_LENGTH = 12'd3564;
  localparam logic [31:0] MARKER_BEAT = {24'd0, 3'd1, 5'd31};
  localparam logic [7:0]  GAP_TYPE = {3'd2, 5'd31};
  localparam int          QUEUE_DEPTH = 4;

  // Orbit of the last written entry, relative to the orbit that we read
  typedef enum logic [1:0] {
    WRITER_PREVIOUS,
    WRITER_SAME,
    WRITER_NEXT
  } writer_lead_t;

  writer_lead_t     writer_lead;
  logic [31:0]      read_orbit;
  logic [11:0]      written_bx;
  logic [11:0]      previous_end_bx;
  logic             orbit_end;
  logic             entry_stored;
  logic             writer_orbit_start;
  logic             overwrite;
  logic             lapped;
  logic [11:0]      skip_step;
  logic [12:0]      skip_sum;
  logic [11:0]      skipped;
  logic             orbit_step;
  logic             skip_add;
  logic             gap_pending;
  logic             marker_pending;
  logic             marker_due;
  logic             pair_seen;
  logic             marker_second;

  logic             credit_q;
  logic             returned;
  logic             credit_single;
  logic             credit_pair;
  logic             beat_sent;

  logic             issued;
  logic             issued_bank;
  logic             fetched;
  logic             fetched_bank;
  logic             captured;
  logic [38:0]      raw_word;
  logic [31:0]      queue [QUEUE_DEPTH];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic [2:0]       queued;
  logic [2:0]       reserved;
  logic             credit_room;
  logic             queue_room;
  logic             drained;
  logic             control_allowed;

  logic             send_entry;
  logic             send_gap;
  logic             send_marker_first;
  logic             send_marker_second;

  // Position against the writer
  // A short orbit, ended early by an orbit start, is known to have ended once
  // the writer is in the next orbit, and then previous_end_bx holds its last bx.
  assign orbit_end = read_bx == ORBIT_LENGTH
                  || (writer_lead == WRITER_NEXT && read_bx > previous_end_bx);
  assign entry_stored = (writer_lead == WRITER_SAME && read_bx <= written_bx)
                     || (writer_lead == WRITER_NEXT && !orbit_end);

  // Overwrites, judged in the write cycle against the entry to read next
  // The writer starting an orbit while we are still an orbit behind it would
  // leave us two behind, so we give up the rest of our orbit and take the next.
  // Entries read during the wait for the write have moved read_bx on already.
  assign writer_orbit_start = write_bx == 12'd0;
  assign lapped = writer_orbit_start && writer_lead == WRITER_NEXT;
  assign overwrite = write_bx == read_bx
                  && (writer_lead == WRITER_NEXT || (writer_lead == WRITER_SAME && writer_orbit_start));

  // Reads
  // The write cycle holds the macro's port, so a read waits one cycle there. A
  // read in any earlier cycle finds the old word, since the macro takes the
  // write in the cycle after. queued counts the entries read and not yet sent,
  // and reserved adds the second marker beat once the first has gone. Both are
  // kept as counters so that the read decision needs only small compares.
  assign credit_room = credit_count > 8'(reserved) || (returned && credit_count == 8'(reserved));
  assign queue_room = queued < 3'(QUEUE_DEPTH) || send_entry;
  assign read_request = !write_event
                     && !gap_pending
                     && !marker_pending
                     && entry_stored
                     && credit_room
                     && queue_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queued <= 3'd0;
      reserved <= 3'd0;
    end else begin
      queued <= queued + 3'(read_request) - 3'(send_entry);
      reserved <= reserved + 3'(read_request) + 3'(send_marker_first) - 3'(send_entry) - 3'(send_marker_second);
    end
  end

  // Reader state
  // The orbit number and the skipped count are added up in the cycle after
  // the event that changes them, to keep the adders out of the decision logic.
  // Writes come at least 26 cycles apart, and nothing reads either value in
  // that cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writer_lead <= WRITER_PREVIOUS;
      read_bx <= 12'd0;
      written_bx <= 12'd0;
      previous_end_bx <= 12'd0;
      orbit_step <= 1'b0;
      skip_add <= 1'b0;
      gap_pending <= 1'b0;
      marker_pending <= 1'b1;
    end else if (write_event) begin
      written_bx <= write_bx;
      if (writer_orbit_start) begin
        previous_end_bx <= written_bx;
        if (writer_lead == WRITER_PREVIOUS)
          writer_lead <= WRITER_SAME;
        else
          writer_lead <= WRITER_NEXT;
      end
      if (lapped)
        read_bx <= 12'd1;
      else if (overwrite)
        read_bx <= read_bx + 12'd1;
      orbit_step <= lapped;
      skip_add <= lapped || overwrite;
      // A lap resumes in the next orbit, whose marker then follows the gap beat. A
      // marker already pending stays so through an overwrite.
      if (lapped || overwrite)
        gap_pending <= 1'b1;
      if (lapped)
        marker_pending <= 1'b1;
    end else begin
      orbit_step <= 1'b0;
      skip_add <= 1'b0;
      if (read_request) begin
        read_bx <= read_bx + 12'd1;
      end else if (orbit_end && !orbit_step) begin
        read_bx <= 12'd0;
        orbit_step <= 1'b1;
        marker_pending <= 1'b1;
        if (writer_lead == WRITER_NEXT)
          writer_lead <= WRITER_SAME;
        else
          writer_lead <= WRITER_PREVIOUS;
      end
      if (send_gap)
        gap_pending <= 1'b0;
      if (send_marker_first)
        marker_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      read_orbit <= 32'd0;
    else if (orbit_step)
      read_orbit <= read_orbit + 32'd1;
  end

  always_ff @(posedge core_clk) begin
    if (write_event)
      skip_step <= lapped ? previous_end_bx - read_bx + 12'd2 : 12'd1;
  end

  assign skip_sum = {1'b0, skipped} + {1'b0, skip_step};

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      skipped <= 12'd0;
    else if (skip_add)
      skipped <= skip_sum[12] ? 12'hFFF : skip_sum[11:0];
    else if (send_gap)
      skipped <= 12'd0;
  end

  // Read pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      fetched <= 1'b0;
      captured <= 1'b0;
    end else begin
      issued <= read_request;
      fetched <= issued;
      captured <= fetched;
    end
  end

  always_ff @(posedge core_clk) begin
    issued_bank <= read_bx[11];
    fetched_bank <= issued_bank;
    if (fetched)
      raw_word <= fetched_bank ? read_data1 : read_data0;
  end

  // Entry queue
  always_ff @(posedge core_clk) begin
    if (captured)
      queue[queue_tail] <= scout_index_code_pkg::corrected(raw_word);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + 2'(send_entry);
      queue_tail <= queue_tail + 2'(captured);
      queue_count <= queue_count + 3'(captured) - 3'(send_entry);
    end
  end

  // The marker of a gap beat's resume orbit goes before any later gap beat, so
  // that two credits in hand are enough to end a run of overwrites. A link that
  // has not held two credits since its load could never send that marker, so
  // there the gap beats keep going first.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      marker_due <= 1'b0;
    else if (send_gap && marker_pending)
      marker_due <= 1'b1;
    else if (send_marker_first)
      marker_due <= 1'b0;
  end

  // Beat choice
  assign drained = queued == 3'd0;
  assign control_allowed = drained && !write_event && !orbit_end && !orbit_step && !skip_add && !marker_second;
  assign send_marker_second = marker_second && credit_single;
  assign send_entry = queue_count != 3'd0 && credit_single;
  assign send_gap = control_allowed && gap_pending && !(marker_due && pair_seen) && credit_single;
  assign send_marker_first = control_allowed && marker_pending && (!gap_pending || (marker_due && pair_seen))
                           && credit_pair;
  assign beat_sent = send_entry || send_gap || send_marker_first || send_marker_second;

  // Link output
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
      idx_last <= 1'b0;
      marker_second <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      idx_valid <= beat_sent;
      idx_last <= send_marker_second;
      marker_second <= send_marker_first || (marker_second && !send_marker_second);
      gap_event <= send_gap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_marker_second)
      idx_data <= read_orbit;
    else if (send_entry)
      idx_data <= queue[queue_head];
    else if (send_gap)
      idx_data <= {skipped, read_bx, GAP_TYPE};
    else if (send_marker_first)
      idx_data <= MARKER_BEAT;
  end

  // Credits
  // The pin register has no reset, because credit_enabled already masks it.
  // A returned credit is counted one cycle after the pin, and a beat chosen in
  // that cycle may already use it.
  always_ff @(posedge core_clk) begin
    credit_q <= idx_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || credit_load)
      pair_seen <= 1'b0;
    else if (credit_count > 8'd1)
      pair_seen <= 1'b1;
  end

  assign returned = credit_enabled && credit_q;
  assign credit_single = credit_count != 8'd0 || returned;
  assign credit_pair = credit_count > 8'd1 || (credit_count == 8'd1 && returned);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= 8'd0;
      credit_enabled <= 1'b0;
    end else if (credit_load) begin
      credit_count <= credit_value;
      credit_enabled <= 1'b1;
    end else if (returned && !beat_sent && credit_count != 8'hFF) begin
      credit_count <= credit_count + 8'd1;
    end else if (beat_sent && !returned) begin
      credit_count <= credit_count - 8'd1;
    end
  end

endmodule
