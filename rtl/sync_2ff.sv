// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [COPIES*WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // The first stage has no reset, so the asynchronous input meets no gate before it.
  always_ff @(posedge clk) begin
    first <= d;
  end

  // The second stage comes in COPIES equal copies, for loads far apart, each
  // placed beside its own loads. Every copy takes the first stage at the
  // same edge. keep stops synthesis from merging the copies into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_second
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q[copy*WIDTH +: WIDTH] <= '0;
      end else begin
        q[copy*WIDTH +: WIDTH] <= first;
      end
    end
  end

endmodule
