// Two-flop synchronizer as of 49183fb

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The first stage has no reset, so the asynchronous input meets no gate before it.
  always_ff @(posedge clk) begin
    first <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= first;
    end
  end

endmodule
