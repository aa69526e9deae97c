// Link reader, sending committed buffer words as 128-bit beats under credits
//
// We read committed words in address order and send each as two beats, low
// half first. One word waits at the macro output and one in the read register,
// so the next word is ready when the second beat of the last one leaves and
// packets follow each other with no gap. A packet's length comes from its first
// word: a run word stands alone, a header gives the number of data words.
module scout_link_reader #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [ADDRESS_BITS:0]   commit_pointer,
  output logic                    read_valid,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic                    read_capture,
  input  logic [255:0]            read_word,

  output logic                    link_valid,
  output logic                    link_last,
  output logic [127:0]            link_data,
  input  logic                    link_credit,

  input  logic                    credit_load,
  input  logic [7:0]              credit_value,
  output logic [7:0]              credit_count,
  output logic                    credit_enabled,
  output logic                    word_left
);

  localparam logic [7:0] RECORD_TYPE = 8'hC1;

  logic [ADDRESS_BITS:0] read_pointer;
  logic                  read_pending;
  logic                  macro_full;
  logic                  word_full;
  logic                  second_beat;
  logic [4:0]            packet_remaining;

  logic                  credit_pin;
  logic                  credit_return;
  logic                  credit_ready;
  logic                  send;
  logic                  word_sent;
  logic                  macro_full_next;
  logic                  word_full_next;
  logic                  packet_start;
  logic                  record_header;
  logic [4:0]            header_words;
  logic                  last_word;
  logic                  link_clk;

  // credits
  // The credit pin is registered like every other slice port, so a credit
  // returned in cycle t takes part in the send decision of cycle t+1.
  always_ff @(posedge core_clk)
    credit_pin <= link_credit;

  assign credit_return = credit_enabled && credit_pin;
  assign credit_ready = credit_load ? credit_value != 8'd0 : credit_return || credit_count > 8'(link_valid);
  assign send = word_full && credit_ready;
  assign word_sent = send && second_beat;

  always_ff @(posedge core_clk)
    if (!rst_n) begin
      credit_count <= 8'd0;
      credit_enabled <= 1'b0;
    end else if (credit_load) begin
      credit_count <= credit_value;
      credit_enabled <= 1'b1;
    end else if (credit_return && !link_valid && credit_count != 8'hFF) begin
      credit_count <= credit_count + 8'd1;
    end else if (link_valid && !credit_return) begin
      credit_count <= credit_count - 8'd1;
    end

  // read pipeline
  assign read_capture = macro_full && (!word_full || word_sent);
  assign macro_full_next = read_pending || (macro_full && !read_capture);
  assign word_full_next = read_capture || (word_full && !word_sent);
  assign read_valid = read_pointer != commit_pointer && !(macro_full_next && word_full_next);
  assign read_address = read_pointer[ADDRESS_BITS-1:0];

  always_ff @(posedge core_clk)
    if (!rst_n) begin
      read_pending <= 1'b0;
      macro_full <= 1'b0;
      word_full <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      read_pending <= read_valid;
      macro_full <= macro_full_next;
      word_full <= word_full_next;
      second_beat <= second_beat ^ send;
    end

  always_ff @(posedge core_clk)
    if (!rst_n)
      read_pointer <= '0;
    else if (read_valid)
      read_pointer <= read_pointer + 1'b1;

  // packet framing
  assign packet_start = packet_remaining == 5'd0;
  assign record_header = read_word[255:248] == RECORD_TYPE;
  assign header_words = read_word[188:184];
  assign last_word = packet_start ? !(record_header && header_words != 5'd0) : packet_remaining == 5'd1;

  always_ff @(posedge core_clk)
    if (!rst_n)
      packet_remaining <= 5'd0;
    else if (word_sent && packet_start)
      packet_remaining <= record_header ? header_words : 5'd0;
    else if (word_sent)
      packet_remaining <= packet_remaining - 5'd1;

  // link output stage
  scout_clock_gate u_link_gate (
    .clk         (core_clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk)
    link_data <= second_beat ? read_word[255:128] : read_word[127:0];

  always_ff @(posedge core_clk)
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last <= 1'b0;
    end else begin
      link_valid <= send;
      link_last <= word_sent && last_word;
    end

  // After loading a second beat the beat flag is low again, so a valid beat
  // with the flag low is a word's last beat on the link.
  assign word_left = link_valid && !second_beat;

endmodule
