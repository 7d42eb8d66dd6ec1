// Radix-4 Booth digits of an unsigned multiplier, as one, two and negative selects per digit
module fwu_booth_digits #(
  parameter int WIDTH = 13,
  parameter int DIGITS = WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  multiplier,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  // A zero above the top bit keeps the last digit non-negative, and a zero below bit 0 starts the recoding.
  logic [2*DIGITS:0] padded;

  assign padded = {{(2 * DIGITS - WIDTH){1'b0}}, multiplier, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*k+2];
    assign middle = padded[2*k+1];
    assign low = padded[2*k];
    assign one[k] = middle ^ low;
    assign two[k] = (high & !middle & !low) | (!high & middle & low);
    assign negative[k] = high & !(middle & low);
  end

endmodule
