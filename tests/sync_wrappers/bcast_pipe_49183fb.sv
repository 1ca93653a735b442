// Slice boundary registers as of 49183fb

module bcast_pipe (
  input  logic         clk,
  input  logic         rst_n_in,

  // from the top
  input  logic         bcast_valid_in,
  input  logic [1:0]   bcast_kind_in,
  input  logic [10:0]  bcast_addr_in,
  input  logic [127:0] bcast_data_in,
  input  logic         mbist_start_in,
  input  logic         mbist_run_in,
  input  logic         resolve_enable_in,

  // to the slice
  output logic         slice_rst_n,
  output logic         bcast_valid,
  output logic [1:0]   bcast_kind,
  output logic [10:0]  bcast_addr,
  output logic [127:0] bcast_data,
  output logic         mbist_start,
  output logic         mbist_run,
  output logic         resolve_enable,

  // from the slice
  input  logic         inflight_inc_valid_in,
  input  logic [1:0]   inflight_inc_epoch_in,
  input  logic         inflight_dec_valid_in,
  input  logic [1:0]   inflight_dec_epoch_in,
  input  logic         init_done_in,
  input  logic         mbist_done_in,
  input  logic [9:0]   mbist_fail_in,

  // to the top
  output logic         inflight_inc_valid,
  output logic [1:0]   inflight_inc_epoch,
  output logic         inflight_dec_valid,
  output logic [1:0]   inflight_dec_epoch,
  output logic         init_done,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail
);

  // register the slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n_in;
  end

  // register control, reset with the slice
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      bcast_valid <= 1'b0;
      mbist_start <= 1'b0;
      mbist_run <= 1'b0;
      resolve_enable <= 1'b0;
      inflight_inc_valid <= 1'b0;
      inflight_dec_valid <= 1'b0;
      init_done <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bcast_valid <= bcast_valid_in;
      mbist_start <= mbist_start_in;
      mbist_run <= mbist_run_in;
      resolve_enable <= resolve_enable_in;
      inflight_inc_valid <= inflight_inc_valid_in;
      inflight_dec_valid <= inflight_dec_valid_in;
      init_done <= init_done_in;
      mbist_done <= mbist_done_in;
    end
  end

  // load the bus payload only with a command
  always_ff @(posedge clk) begin
    if (bcast_valid_in) begin
      bcast_kind <= bcast_kind_in;
      bcast_addr <= bcast_addr_in;
      bcast_data <= bcast_data_in;
    end
  end

  // register event and status payload
  always_ff @(posedge clk) begin
    inflight_inc_epoch <= inflight_inc_epoch_in;
    inflight_dec_epoch <= inflight_dec_epoch_in;
    mbist_fail <= mbist_fail_in;
  end

endmodule
