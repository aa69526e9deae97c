// Write port of the slice buffer and the commit pointer.
//
// Data words go to the buffer in the cycle they arrive, after their record's
// header slot, while we run the record's CRC over them. Each crossing leaves
// one entry in a four-entry queue (a header, a truncated header, a run word or
// a bare commit). An entry is ready once its record has all its words, and it
// is written in the next cycle without a data word. The commit pointer then
// moves to the end of the entry's packet.
module scout_writer #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    rec_start,
  input  logic                    start_full,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic                    rec_end,
  input  logic [4:0]              end_words,
  input  logic                    word_valid,
  input  logic [255:0]            word_data,

  input  logic                    entry_valid,
  input  logic                    entry_write,
  input  logic                    entry_run,
  input  logic [ADDRESS_BITS-1:0] entry_address,
  input  logic [ADDRESS_BITS:0]   entry_commit,
  input  logic [11:0]             entry_bx,
  input  logic [31:0]             entry_orbit,
  input  logic [12:0]             entry_count,
  input  logic [2:0]              entry_flags,
  input  logic [95:0]             entry_mask,

  output logic                    write_valid,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [255:0]            write_data,
  output logic [ADDRESS_BITS:0]   commit_pointer
);

  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam logic [7:0]  RECORD_TYPE = 8'hC1;
  localparam logic [7:0]  RUN_TYPE = 8'hC2;
  localparam int          QUEUE_DEPTH = 4;
  localparam int          QUEUE_BITS = 2;

  typedef struct packed {
    logic                    write;
    logic                    run;
    logic [ADDRESS_BITS-1:0] address;
    logic [ADDRESS_BITS:0]   commit;
    logic [11:0]             bx;
    logic [31:0]             orbit;
    logic [12:0]             count;
    logic [2:0]              flags;
    logic [95:0]             mask;
    logic [31:0]             fields_crc;
  } entry_t;

  // The count field holds {words, 0, objects} of a header or the run length.
  function automatic logic [255:0] buffer_word(input logic run, input logic [2:0] flags,
                                               input logic [12:0] count, input logic [31:0] orbit,
                                               input logic [11:0] bx, input logic [31:0] crc,
                                               input logic [95:0] mask);
    return {run ? RUN_TYPE : RECORD_TYPE, 53'd0, flags, 3'd0, count, orbit, 4'd0, bx, crc, mask};
  endfunction

  // record receiving words, and the record opened behind it
  logic                    active_valid;
  logic                    active_full;
  logic                    active_ended;
  logic [4:0]              active_words;
  logic [4:0]              active_count;
  logic [ADDRESS_BITS-1:0] active_address;
  logic [31:0]             active_crc;
  logic                    waiting_valid;
  logic                    waiting_full;
  logic                    waiting_ended;
  logic [4:0]              waiting_words;
  logic [ADDRESS_BITS-1:0] waiting_address;

  logic                    end_waiting;
  logic                    end_active;
  logic                    active_ended_now;
  logic [4:0]              active_words_now;
  logic [4:0]              active_count_now;
  logic                    active_done;
  logic                    absorb;
  logic [31:0]             word_crc;
  logic [31:0]             active_crc_now;
  logic                    promote;
  logic                    start_waits;

  assign end_waiting = rec_end && waiting_valid;
  assign end_active = rec_end && !waiting_valid;
  assign active_ended_now = active_ended || end_active;
  assign active_words_now = end_active ? end_words : active_words;
  assign active_count_now = active_count + 5'(word_valid);
  assign active_done = active_valid && active_ended_now && active_count_now == active_words_now;
  assign absorb = word_valid && active_valid && active_full;
  assign active_crc_now = absorb ? word_crc : active_crc;
  assign promote = !active_valid || active_done;
  assign start_waits = rec_start && !promote;

  scout_crc32 u_word_crc (
    .state      (active_crc),
    .data       (word_data),
    .next_state (word_crc)
  );

  always_ff @(posedge core_clk)
    if (!rst_n) begin
      active_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      active_valid <= !promote || waiting_valid || rec_start;
      waiting_valid <= start_waits || (waiting_valid && !promote);
    end

  always_ff @(posedge core_clk)
    if (promote && waiting_valid) begin
      active_full <= waiting_full;
      active_ended <= waiting_ended || end_waiting;
      active_words <= end_waiting ? end_words : waiting_words;
      active_address <= waiting_address;
    end else if (promote) begin
      active_full <= start_full;
      active_ended <= 1'b0;
      active_address <= start_address;
    end else begin
      active_ended <= active_ended_now;
      active_words <= active_words_now;
      active_address <= active_address + ADDRESS_BITS'(absorb);
    end

  always_ff @(posedge core_clk)
    if (promote) begin
      active_count <= 5'd0;
      active_crc <= CRC_INITIAL;
    end else begin
      active_count <= active_count_now;
      active_crc <= active_crc_now;
    end

  always_ff @(posedge core_clk)
    if (start_waits) begin
      waiting_full <= start_full;
      waiting_ended <= 1'b0;
      waiting_address <= start_address;
    end else if (end_waiting) begin
      waiting_ended <= 1'b1;
      waiting_words <= end_words;
    end

  // entry queue
  logic [QUEUE_BITS:0] queue_tail;
  logic [QUEUE_BITS:0] queue_done;
  logic [QUEUE_BITS:0] queue_head;
  entry_t              queue_entry [QUEUE_DEPTH];
  logic [31:0]         queue_data_crc [QUEUE_DEPTH];
  logic [31:0]         fields_crc;
  entry_t              new_entry;
  entry_t              head;
  logic [31:0]         state_crc;
  logic [31:0]         header_crc;
  logic                head_ready;
  logic                pop;

  // We take the CRC of the header's own fields here and add the data words'
  // part when the entry leaves, which keeps both XOR trees off one path.
  scout_crc32 u_fields_crc (
    .state      (32'd0),
    .data       (buffer_word(entry_run, entry_flags, entry_count, entry_orbit, entry_bx, 32'd0, entry_mask)),
    .next_state (fields_crc)
  );

  always_comb begin
    new_entry.write = entry_write;
    new_entry.run = entry_run;
    new_entry.address = entry_address;
    new_entry.commit = entry_commit;
    new_entry.bx = entry_bx;
    new_entry.orbit = entry_orbit;
    new_entry.count = entry_count;
    new_entry.flags = entry_flags;
    new_entry.mask = entry_mask;
    new_entry.fields_crc = fields_crc;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        crc_clk;
    entry_t      stored;
    logic [31:0] data_crc;

    scout_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((entry_valid && queue_tail[QUEUE_BITS-1:0] == QUEUE_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    scout_clock_gate u_crc_gate (
      .clk         (core_clk),
      .enable      ((active_done && queue_done[QUEUE_BITS-1:0] == QUEUE_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (crc_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= new_entry;

    always_ff @(posedge crc_clk)
      data_crc <= active_crc_now;

    assign queue_entry[i] = stored;
    assign queue_data_crc[i] = data_crc;
  end

  assign head = queue_entry[queue_head[QUEUE_BITS-1:0]];
  assign head_ready = queue_head != queue_done;
  assign pop = head_ready && !(head.write && absorb);

  scout_crc32 u_state_crc (
    .state      (queue_data_crc[queue_head[QUEUE_BITS-1:0]]),
    .data       (256'd0),
    .next_state (state_crc)
  );

  assign header_crc = state_crc ^ head.fields_crc ^ CRC_INITIAL;

  always_ff @(posedge core_clk)
    if (!rst_n) begin
      queue_tail <= '0;
      queue_done <= '0;
      queue_head <= '0;
      commit_pointer <= '0;
    end else begin
      queue_tail <= queue_tail + (QUEUE_BITS + 1)'(entry_valid);
      queue_done <= queue_done + (QUEUE_BITS + 1)'(active_done);
      if (pop) begin
        queue_head <= queue_head + 1'b1;
        commit_pointer <= head.commit;
      end
    end

  // write port
  assign write_valid = absorb || (pop && head.write);
  assign write_address = absorb ? active_address : head.address;
  assign write_data = absorb ? word_data : buffer_word(head.run, head.flags, head.count, head.orbit, head.bx, header_crc, head.mask);

endmodule
