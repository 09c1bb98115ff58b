// Exp-Golomb code length
module jme_eglen #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] value,
  output logic [5:0]       length
);

  logic [WIDTH-1:0] magnitude;
  logic [4:0]       top;

  // Length 2*floor(log2(k+1))+1 with k = 2d-1 or -2d is 2*msb(|d|)+3, or 1 for d = 0
  always_comb begin
    magnitude = value[WIDTH-1] ? (~value + 1'b1) : value;
    top = '0;
    for (int b = 0; b < WIDTH; b++) begin
      if (magnitude[b]) begin
        top = 5'(b);
      end
    end
    if (magnitude == '0) begin
      length = 6'd1;
    end else begin
      length = {top, 1'b1} + 6'd2;
    end
  end

endmodule
