module chq_front_product_pair (
  input  logic [15:0] x_a,
  input  logic [6:0]  one_a,
  input  logic [6:0]  two_a,
  input  logic [6:0]  negative_a,
  input  logic [15:0] x_b,
  input  logic [6:0]  one_b,
  input  logic [6:0]  two_b,
  input  logic [6:0]  negative_b,
  output logic [33:0] row_0,
  output logic [33:0] row_1,
  output logic [33:0] row_2
);

  // each row is stored with its sign bit inverted, so every row adds -2^17 at its own weight
  function automatic logic [33:0] sign_offset();
    logic [33:0] offset;
    offset = '0;
    for (int j = 0; j < 7; j++) begin
      offset = offset - (34'd2 << (17 + 2 * j));
    end
    return offset;
  endfunction

  localparam logic [33:0] OFFSET = sign_offset();

  logic [33:0] rows [16];

  function automatic logic [17:0] select(logic [15:0] x, logic one, logic two, logic negative);
    logic [17:0] multiple;
    multiple = one ? {{2{x[15]}}, x} : (two ? {x[15], x, 1'b0} : 18'd0);
    return multiple ^ {18{negative}};
  endfunction

  // partial products, the +1 of a negative row rides in the free low bits of the next row
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic [17:0] row_a;
      logic [17:0] row_b;
      row_a = select(x_a, one_a[j], two_a[j], negative_a[j]);
      row_b = select(x_b, one_b[j], two_b[j], negative_b[j]);
      rows[j]     = 34'({~row_a[17], row_a[16:0]}) << (2 * j);
      rows[7 + j] = 34'({~row_b[17], row_b[16:0]}) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2]     = negative_a[j-1];
        rows[7 + j][2*j-2] = negative_b[j-1];
      end
    end
    rows[14]     = OFFSET;
    rows[14][12] = negative_a[6];
    rows[15]     = 34'(negative_b[6]) << 12;
  end

  // carry-save tree: 16, 11, 8, 6, 4, 3 rows, the last level is left to the accumulator
  function automatic logic [67:0] full_add(logic [33:0] a, logic [33:0] b, logic [33:0] c);
    logic [33:0] level_sum;
    logic [33:0] level_carry;
    level_sum   = a ^ b ^ c;
    level_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {level_carry, level_sum};
  endfunction

  logic [33:0] level_1 [11];
  logic [33:0] level_2 [8];
  logic [33:0] level_3 [6];
  logic [33:0] level_4 [4];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      {level_1[2*g+1], level_1[2*g]} = full_add(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_1[10] = rows[15];

    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = full_add(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];

    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = full_add(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int g = 0; g < 2; g++) begin
      {level_4[2*g+1], level_4[2*g]} = full_add(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end

    {row_1, row_0} = full_add(level_4[0], level_4[1], level_4[2]);
    row_2 = level_4[3];
  end

endmodule
