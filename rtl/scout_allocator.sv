// Buffer space, run words and word counts of the slice's crossings.
//
// A record takes its class when it starts: full with 25 free words or more,
// truncated with 1 to 24, lost with none. The words of a record that ends in
// the same cycle are counted first. When a record ends we allocate its words,
// open, extend or close the run word, send the crossing's word count and give
// the writer the crossing's queue entry.
module scout_allocator #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic                    rec_start,
  input  logic [11:0]             rec_bx,
  input  logic [31:0]             rec_orbit,
  input  logic                    rec_orbit_start,
  input  logic                    rec_end,
  input  logic [6:0]              rec_objects,
  input  logic [95:0]             rec_mask,
  input  logic [1:0]              rec_flags,
  input  logic                    word_left,

  output logic                    start_full,
  output logic [ADDRESS_BITS-1:0] start_address,
  output logic [4:0]              end_words,

  output logic                    entry_valid,
  output logic                    entry_write,
  output logic                    entry_run,
  output logic [ADDRESS_BITS-1:0] entry_address,
  output logic [ADDRESS_BITS:0]   entry_commit,
  output logic [11:0]             entry_bx,
  output logic [31:0]             entry_orbit,
  output logic [12:0]             entry_count,
  output logic [2:0]              entry_flags,
  output logic [95:0]             entry_mask,

  output logic                    wc_valid,
  output logic [4:0]              wc_count,
  output logic [2:0]              wc_flags,
  output logic                    wc_parity,
  output logic                    truncated_event,
  output logic                    lost_event,
  output logic [9:0]              buffer_fill
);

  localparam int                    FULL_RECORD_WORDS = 25;
  localparam logic [ADDRESS_BITS:0] FULL_LIMIT = (ADDRESS_BITS + 1)'(BUFFER_DEPTH - FULL_RECORD_WORDS);
  localparam logic [ADDRESS_BITS:0] DEPTH_WORDS = (ADDRESS_BITS + 1)'(BUFFER_DEPTH);

  logic [ADDRESS_BITS:0] words_in_use;
  logic [ADDRESS_BITS:0] allocate_pointer;

  logic                  open_full;
  logic                  open_truncated;
  logic [11:0]           open_bx;
  logic [31:0]           open_orbit;
  logic                  open_orbit_start;

  logic                  run_open;
  logic [ADDRESS_BITS:0] run_pointer;
  logic [11:0]           run_length;
  logic [11:0]           run_bx;
  logic [31:0]           run_orbit;

  logic                  empty;
  logic                  record_full;
  logic                  run_extend;
  logic                  run_start;
  logic [4:0]            allocated;
  logic [ADDRESS_BITS:0] words_after_end;
  logic [ADDRESS_BITS:0] pointer_after_end;
  logic                  start_truncated;
  logic [ADDRESS_BITS:0] entry_pointer;
  logic [11:0]           entry_length;

  // record end
  assign end_words = rec_objects[6:2] + 5'(|rec_objects[1:0]);
  assign empty = rec_objects == 7'd0 && rec_flags == 2'b00;
  assign record_full = open_full && !empty;
  assign run_extend = open_full && empty && run_open && !open_orbit_start;
  assign run_start = open_full && empty && !run_extend;

  always_comb begin
    allocated = 5'd0;
    if (rec_end && record_full)
      allocated = end_words + 5'd1;
    else if (rec_end && (run_start || open_truncated))
      allocated = 5'd1;
  end

  assign words_after_end = words_in_use + (ADDRESS_BITS + 1)'(allocated);
  assign pointer_after_end = allocate_pointer + (ADDRESS_BITS + 1)'(allocated);

  // record start
  assign start_full = words_after_end <= FULL_LIMIT;
  assign start_truncated = !start_full && words_after_end != DEPTH_WORDS;
  assign start_address = pointer_after_end[ADDRESS_BITS-1:0] + 1'b1;

  always_ff @(posedge core_clk)
    if (rec_start) begin
      open_full <= start_full;
      open_truncated <= start_truncated;
      open_bx <= rec_bx;
      open_orbit <= rec_orbit;
      open_orbit_start <= rec_orbit_start;
    end

  // words in use
  always_ff @(posedge core_clk)
    if (!rst_n) begin
      words_in_use <= '0;
      allocate_pointer <= '0;
    end else begin
      words_in_use <= words_after_end - (ADDRESS_BITS + 1)'(word_left);
      allocate_pointer <= pointer_after_end;
    end

  // run word
  assign entry_length = run_extend ? run_length + 12'd1 : 12'd1;

  always_ff @(posedge core_clk)
    if (!rst_n)
      run_open <= 1'b0;
    else if (rec_end)
      run_open <= open_full && empty;

  always_ff @(posedge core_clk)
    if (rec_end && open_full && empty)
      run_length <= entry_length;

  always_ff @(posedge core_clk)
    if (rec_end && run_start) begin
      run_pointer <= allocate_pointer;
      run_bx <= open_bx;
      run_orbit <= open_orbit;
    end

  // queue entry of the crossing
  assign entry_valid = rec_end;
  assign entry_write = open_full || open_truncated;
  assign entry_run = open_full && empty;
  assign entry_pointer = run_extend ? run_pointer : allocate_pointer;
  assign entry_address = entry_pointer[ADDRESS_BITS-1:0];
  assign entry_commit = entry_run ? entry_pointer : pointer_after_end;
  assign entry_bx = run_extend ? run_bx : open_bx;
  assign entry_orbit = run_extend ? run_orbit : open_orbit;
  assign entry_count = entry_run ? {1'b0, entry_length} : {open_full ? end_words : 5'd0, 1'b0, rec_objects};
  assign entry_flags = {rec_flags, open_truncated};
  assign entry_mask = rec_mask;

  // word count
  always_ff @(posedge core_clk)
    if (!rst_n)
      wc_valid <= 1'b0;
    else
      wc_valid <= rec_end;

  always_ff @(posedge core_clk)
    if (rec_end) begin
      wc_count <= allocated;
      wc_flags <= {open_full && empty, !open_full && !open_truncated, open_truncated};
      wc_parity <= open_bx[0];
    end

  assign truncated_event = wc_valid && wc_flags[0];
  assign lost_event = wc_valid && wc_flags[1];
  assign buffer_fill = 10'(words_in_use);

endmodule
