module gf64_multiply (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  logic [126:0] column;
  logic [66:0]  folded;

  // carry-less product, one balanced xor tree per column
  always_comb begin
    for (int d = 0; d < 127; d++) begin
      logic [63:0] terms;
      terms = '0;
      for (int i = 0; i < 64; i++) begin
        if (d - i >= 0 && d - i < 64) begin
          terms[i] = a[i] & b[d-i];
        end
      end
      column[d] = ^terms;
    end
  end

  // reduction by x^64 = x^4 + x^3 + x + 1, the second fold covers bits 64 to 66
  always_comb begin
    folded = {3'b000, column[63:0]};
    for (int d = 64; d < 127; d++) begin
      folded[d-64] = folded[d-64] ^ column[d];
      folded[d-63] = folded[d-63] ^ column[d];
      folded[d-61] = folded[d-61] ^ column[d];
      folded[d-60] = folded[d-60] ^ column[d];
    end
    product = folded[63:0];
    for (int d = 64; d < 67; d++) begin
      product[d-64] = product[d-64] ^ folded[d];
      product[d-63] = product[d-63] ^ folded[d];
      product[d-61] = product[d-61] ^ folded[d];
      product[d-60] = product[d-60] ^ folded[d];
    end
  end

endmodule
