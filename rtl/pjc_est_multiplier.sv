// Two-cycle carry-save sum of two 16x16 signed products, radix-4 Booth on the second operand.
module pjc_est_multiplier (
  input  logic               high,            // first cycle, high byte of b
  input  logic               low,             // second cycle, the complement of high
  input  logic signed [15:0] first_a,
  input  logic signed [15:0] first_b,
  input  logic               first_negate,
  input  logic signed [15:0] second_a,
  input  logic signed [15:0] second_b,
  input  logic               second_negate,
  input  logic               second_enable,
  input  logic [33:0]        offset,          // added in the first cycle, so in units of 2^8
  input  logic [33:0]        previous_sum,    // carry-save result of the first cycle
  input  logic [33:0]        previous_carry,
  output logic [33:0]        sum,
  output logic [33:0]        carry
);

  // The high byte goes first, so the second cycle only shifts the first
  // cycle's rows up by eight bits. Every Booth row is stored with its sign
  // bit inverted, which leaves one constant per row, and all of them enter
  // in the first cycle.
  localparam logic [33:0] ROW_CONSTANTS = 34'(-(64'sd170 <<< 17) - (64'sd170 <<< 9));

  // BOOTH ROWS
  logic [33:0] row [8];
  logic [1:0]  top_negate;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic signed [15:0] a;
      logic [15:0]        b;
      logic [8:0]         digits;
      logic               negate;
      logic               enable;
      logic [3:0]         negative;

      a = (m == 0) ? first_a : second_a;
      b = (m == 0) ? first_b : second_b;
      negate = (m == 0) ? first_negate : second_negate;
      enable = (m == 0) ? 1'b1 : second_enable;
      digits = high ? b[15:7] : {b[7:0], 1'b0};

      for (int j = 0; j < 4; j++) begin
        logic        one;
        logic        two;
        logic [17:0] magnitude;
        logic [17:0] term;

        one = (digits[2*j+1] ^ digits[2*j]) & enable;
        two = ((digits[2*j+2] & ~digits[2*j+1] & ~digits[2*j])
            | (~digits[2*j+2] & digits[2*j+1] & digits[2*j])) & enable;
        negative[j] = (digits[2*j+2] ^ negate) & (one | two);
        magnitude = ({18{one}} & 18'(a)) | ({18{two}} & (18'(a) << 1));
        term = magnitude ^ {18{negative[j]}};
        row[4*m+j] = 34'({~term[17], term[16:0]}) << (2*j);
        if (j > 0) begin
          row[4*m+j][2*j-2] = negative[j-1];
        end
      end
      top_negate[m] = negative[3];
    end
  end

  // CARRY-SAVE TREE
  // Bits 7:0 of the early sum are zero in both cycles and take the negation
  // bits of the top rows.
  logic [33:0] early_sum;
  logic [33:0] early_carry;
  logic [33:0] level1 [7];
  logic [33:0] level2 [5];
  logic [33:0] level3 [4];
  logic [33:0] level4 [3];

  assign early_sum = ({34{high}} & ROW_CONSTANTS) | ({34{low}} & (previous_sum << 8))
                   | {26'd0, top_negate[0] & top_negate[1], top_negate[0] ^ top_negate[1], 6'd0};
  assign early_carry = ({34{high}} & offset) | ({34{low}} & (previous_carry << 8));

  always_comb begin
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level1[4], level1[5]} = compress(row[6], row[7], early_sum);
    level1[6] = early_carry;
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {sum, carry} = compress(level4[0], level4[1], level4[2]);
  end

  function automatic logic [67:0] compress(logic [33:0] x, logic [33:0] y, logic [33:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

endmodule
