// Square of a signed value as a carry-save pair. A negative x is squared as (~x + 1)^2 = u^2 + 2u + 1 with
// u = ~x, so no negation adder is needed, and u^2 uses the folded rows of a squarer (about half a multiplier).
module fwu_square_carry_save #(
  parameter int INPUT_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic [INPUT_WIDTH-1:0] value,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  localparam int MAGNITUDE_WIDTH = INPUT_WIDTH - 1;

  logic                       negative;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [WIDTH-1:0]           row [MAGNITUDE_WIDTH+1];

  assign negative = value[INPUT_WIDTH-1];
  assign magnitude = value[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{negative}};

  // Row i holds u[i] * (2^2i + sum over j > i of u[j] * 2^(i+j+1))
  for (genvar i = 0; i < MAGNITUDE_WIDTH; i++) begin : g_row
    logic [WIDTH-1:0] folded;

    assign folded = WIDTH'({magnitude >> (i + 1), 2'b01}) << (2 * i);
    assign row[i] = magnitude[i] ? folded : '0;
  end

  // 2u + 1 for negative values
  assign row[MAGNITUDE_WIDTH] = negative ? WIDTH'({magnitude, 1'b1}) : '0;

  fwu_carry_save_tree #(
    .COUNT (MAGNITUDE_WIDTH + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .operand (row),
    .sum     (sum),
    .carry   (carry)
  );

endmodule
