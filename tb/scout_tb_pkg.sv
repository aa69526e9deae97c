// Stimulus and receiver types of the scout_unit testbench
package scout_tb_pkg;

  // One cycle of the trigger inputs
  typedef struct packed {
    bit start;
    bit orbit_start;
    bit [3:0] valid;
    bit [3:0] last;
    bit [3:0][255:0] data;
  } frame_t;

  // Seeded xorshift source, so that a run repeats on RTL and netlists alike
  class random_c;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [63:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // Receiver at the far end of a link: it returns one credit per beat, a few cycles after the beat
  class receiver_c;
    int depth;
    int delay;
    bit hold;
    longint budget;
    longint returned;
    int extra;
    longint due[$];

    function new(int depth, int delay);
      this.depth = depth;
      this.delay = delay;
      hold = 0;
      budget = -1;
      returned = 0;
      extra = 0;
    endfunction

    function void empty();
      due.delete();
      returned = 0;
      extra = 0;
    endfunction

    function void beat(longint cycle);
      due.push_back(cycle + delay);
    endfunction

    function bit credit(longint cycle);
      if (extra > 0) begin
        extra--;
        return 1;
      end
      if (hold || due.size() == 0 || due[0] > cycle) return 0;
      if (budget >= 0 && returned >= budget) return 0;
      void'(due.pop_front());
      returned++;
      return 1;
    endfunction
  endclass

  // Code word of an index entry
  // Data bit d sits at code position index_position(d), check bit ci at 2**i, and
  // c6 is the parity of all the others. The macro word holds the data in bits
  // 31:0, c0 to c5 in bits 37:32 and c6 in bit 38.
  function automatic int index_position(int data_bit);
    int position;
    int left;
    position = 2;
    left = data_bit + 1;
    while (left > 0) begin
      position++;
      if ((position & (position - 1)) != 0) left--;
    end
    return position;
  endfunction

  function automatic bit [6:0] index_check_bits(bit [31:0] data);
    bit [6:0] check;
    check = '0;
    for (int d = 0; d < 32; d++)
      for (int i = 0; i < 6; i++)
        if ((index_position(d) >> i) & 1) check[i] ^= data[d];
    check[6] = ^{data, check[5:0]};
    return check;
  endfunction

  // Macro word bit of a code position, with position 0 standing for c6
  function automatic int index_word_bit(int position);
    if (position == 0) return 38;
    for (int i = 0; i < 6; i++)
      if (position == (1 << i)) return 32 + i;
    for (int d = 0; d < 32; d++)
      if (index_position(d) == position) return d;
    return -1;
  endfunction

  // The records of one crossing in the four streams
  class crossing_plan;
    int spacing;
    bit start;
    int orbit_start;
    int objects[4];
    int beats[4];
    int lead[4];
    int idle[4];
    bit last[4];
    bit send[4];

    function new(int spacing = 26);
      this.spacing = spacing;
      start = 1;
      orbit_start = -1;
      for (int s = 0; s < 4; s++) begin
        objects[s] = 0;
        beats[s] = 1;
        lead[s] = 0;
        idle[s] = 0;
        last[s] = 1;
        send[s] = 1;
      end
    endfunction

    // Shortest record that holds n objects
    function void compact(int s, int n);
      objects[s] = n;
      beats[s] = (n == 0) ? 1 : (n + 3) / 4;
    endfunction
  endclass

endpackage
