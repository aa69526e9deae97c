// Check code of the orbit index: Hamming code with an overall parity bit
package scout_index_code_pkg;

  // Code word position of data bit d: 3, 5, 6, 7, 9 and upwards, skipping the
  // powers of two that hold check bits c0 to c5
  function automatic int position(input int d);
    int p;
    p = 2;
    for (int i = 0; i <= d; i++) begin
      p++;
      if ((p & (p - 1)) == 0)
        p++;
    end
    return p;
  endfunction

  // Check bits c0 to c5
  function automatic logic [5:0] hamming(input logic [31:0] data);
    logic [5:0] check;
    check = 6'd0;
    for (int d = 0; d < 32; d++) begin
      for (int i = 0; i < 6; i++) begin
        if (((position(d) >> i) & 1) == 1)
          check[i] = check[i] ^ data[d];
      end
    end
    return check;
  endfunction

  // Check bits c6 to c0 of an entry, c6 being the parity of all the others
  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [5:0] check;
    check = hamming(data);
    return {^{data, check}, check};
  endfunction

  // Data bits of a stored word, with a single-bit error corrected. A double
  // error has a nonzero syndrome and even overall parity, and is left as read.
  function automatic logic [31:0] corrected(input logic [38:0] word);
    logic [5:0]  syndrome;
    logic        single;
    logic [31:0] data;
    syndrome = word[37:32] ^ hamming(word[31:0]);
    single = ^word;
    for (int d = 0; d < 32; d++)
      data[d] = word[d] ^ (single && syndrome == 6'(position(d)));
    return data;
  endfunction

endpackage
