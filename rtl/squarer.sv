module squarer #(
  parameter int WIDTH     = 14,
  parameter int OUT_WIDTH = 2 * WIDTH + 1
) (
  input  logic [WIDTH-1:0]     ones,
  input  logic                 carry,
  output logic [OUT_WIDTH-1:0] square
);

  // square = (ones + carry)^2 = ones^2 + carry (2 ones + 1). A negative value x is passed
  // as ones = ~x with carry set, so its sign costs one row of partial products and no
  // carry chain. ones^2 is the sum of m_i 4^i and of m_i m_j 2^(i+j+1) for i < j, about
  // half the partial products of a general multiplier. Bits from OUT_WIDTH up are
  // dropped, so the caller must know that the square fits.
  always_comb begin
    logic [OUT_WIDTH-1:0] row;

    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      row = '0;
      if (2 * i < OUT_WIDTH) begin
        row[2 * i] = ones[i];
      end
      for (int j = i + 1; j < WIDTH; j++) begin
        if (i + j + 1 < OUT_WIDTH) begin
          row[i + j + 1] = ones[i] & ones[j];
        end
      end
      square = square + row;
    end

    row = '0;
    row[0] = carry;
    for (int k = 0; k < WIDTH; k++) begin
      if (k + 1 < OUT_WIDTH) begin
        row[k + 1] = carry & ones[k];
      end
    end
    square = square + row;
  end

endmodule
