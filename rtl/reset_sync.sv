// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic synced;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      synced <= 1'b0;
    end else begin
      first <= 1'b1;
      synced <= first;
    end
  end

  // Bypass in test mode, so the scan tester controls the reset directly.
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
