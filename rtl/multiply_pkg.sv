// Carry-save multiply

package multiply_pkg;

  // Form the partial product rows of an 18x18 signed product
  // Each row is sign-extended to 36 bits and the sum is taken modulo 2^36, which holds the full
  // signed product. The row of the sign bit of b is inverted, and its +1 is the last row.
  function automatic logic [18:0][35:0] partial_rows(input logic signed [17:0] a, input logic [17:0] b);
    logic [18:0][35:0] rows;
    for (int i = 0; i < 17; i++) begin
      rows[i] = b[i] ? 36'(36'(a) << i) : 36'd0;
    end
    rows[17] = b[17] ? ~36'(36'(a) << 17) : 36'd0;
    rows[18] = 36'(b[17]);
    return rows;
  endfunction

  // Reduce 19 rows to two with 3:2 compressors
  // Every level compresses rows 0 to 17 in groups of three and passes row 18 on. The rows left
  // empty are zero and cost no logic, and six levels leave only rows 0 and 1.
  function automatic logic [71:0] carry_save(input logic [18:0][35:0] rows_in);
    logic [18:0][35:0] level;
    logic [18:0][35:0] next;
    level = rows_in;
    for (int l = 0; l < 6; l++) begin
      next = '0;
      for (int j = 0; j < 6; j++) begin
        next[2 * j]     = level[3 * j] ^ level[3 * j + 1] ^ level[3 * j + 2];
        next[2 * j + 1] = ((level[3 * j] & level[3 * j + 1])
                         | (level[3 * j] & level[3 * j + 2])
                         | (level[3 * j + 1] & level[3 * j + 2])) << 1;
      end
      next[12] = level[18];
      level    = next;
    end
    return {level[0], level[1]};
  endfunction

endpackage
