// Encapsulation table testbench

`timescale 1ns/1ps

module encap_tb;

  import encap_pkg::*;
  import encap_bench::*;

  real period_ns;
  logic [SCAN_CHAINS-1:0] scan_out;

  encap_pins pins ();

  encap_table dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .clk_reg(pins.clk_reg),
    .rst_reg_n(pins.rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .reg_req(pins.reg_req),
    .reg_write(pins.reg_write),
    .reg_addr(pins.reg_addr),
    .reg_wdata(pins.reg_wdata),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata),
    .resolve0_req_valid(pins.resolve_req_valid[0]),
    .resolve0_req_ready(pins.resolve_req_ready[0]),
    .resolve0_req_id(pins.resolve_req_id[0]),
    .resolve0_rsp_valid(pins.resolve_rsp_valid[0]),
    .resolve0_rsp_hit(pins.resolve_rsp_hit[0]),
    .resolve0_rsp_handle(pins.resolve_rsp_handle[0]),
    .fetch0_req_valid(pins.fetch_req_valid[0]),
    .fetch0_req_ready(pins.fetch_req_ready[0]),
    .fetch0_req_drop(pins.fetch_req_drop[0]),
    .fetch0_req_handle(pins.fetch_req_handle[0]),
    .fetch0_rsp_valid(pins.fetch_rsp_valid[0]),
    .fetch0_rsp_length(pins.fetch_rsp_length[0]),
    .fetch0_rsp_template(pins.fetch_rsp_template[0]),
    .resolve1_req_valid(pins.resolve_req_valid[1]),
    .resolve1_req_ready(pins.resolve_req_ready[1]),
    .resolve1_req_id(pins.resolve_req_id[1]),
    .resolve1_rsp_valid(pins.resolve_rsp_valid[1]),
    .resolve1_rsp_hit(pins.resolve_rsp_hit[1]),
    .resolve1_rsp_handle(pins.resolve_rsp_handle[1]),
    .fetch1_req_valid(pins.fetch_req_valid[1]),
    .fetch1_req_ready(pins.fetch_req_ready[1]),
    .fetch1_req_drop(pins.fetch_req_drop[1]),
    .fetch1_req_handle(pins.fetch_req_handle[1]),
    .fetch1_rsp_valid(pins.fetch_rsp_valid[1]),
    .fetch1_rsp_length(pins.fetch_rsp_length[1]),
    .fetch1_rsp_template(pins.fetch_rsp_template[1]),
    .resolve2_req_valid(pins.resolve_req_valid[2]),
    .resolve2_req_ready(pins.resolve_req_ready[2]),
    .resolve2_req_id(pins.resolve_req_id[2]),
    .resolve2_rsp_valid(pins.resolve_rsp_valid[2]),
    .resolve2_rsp_hit(pins.resolve_rsp_hit[2]),
    .resolve2_rsp_handle(pins.resolve_rsp_handle[2]),
    .fetch2_req_valid(pins.fetch_req_valid[2]),
    .fetch2_req_ready(pins.fetch_req_ready[2]),
    .fetch2_req_drop(pins.fetch_req_drop[2]),
    .fetch2_req_handle(pins.fetch_req_handle[2]),
    .fetch2_rsp_valid(pins.fetch_rsp_valid[2]),
    .fetch2_rsp_length(pins.fetch_rsp_length[2]),
    .fetch2_rsp_template(pins.fetch_rsp_template[2]),
    .resolve3_req_valid(pins.resolve_req_valid[3]),
    .resolve3_req_ready(pins.resolve_req_ready[3]),
    .resolve3_req_id(pins.resolve_req_id[3]),
    .resolve3_rsp_valid(pins.resolve_rsp_valid[3]),
    .resolve3_rsp_hit(pins.resolve_rsp_hit[3]),
    .resolve3_rsp_handle(pins.resolve_rsp_handle[3]),
    .fetch3_req_valid(pins.fetch_req_valid[3]),
    .fetch3_req_ready(pins.fetch_req_ready[3]),
    .fetch3_req_drop(pins.fetch_req_drop[3]),
    .fetch3_req_handle(pins.fetch_req_handle[3]),
    .fetch3_rsp_valid(pins.fetch_rsp_valid[3]),
    .fetch3_rsp_length(pins.fetch_rsp_length[3]),
    .fetch3_rsp_template(pins.fetch_rsp_template[3])
  );

  // ------------------------------------------------------------------
  // clocks

  // Split the period into whole picoseconds so that it averages exactly.
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    pins.clk = 1'b0;
    forever begin
      #(low_ns);
      pins.clk = 1'b1;
      #(high_ns);
      pins.clk = 1'b0;
    end
  end

  // clk_reg starts at a phase that is no multiple of the core period
  initial begin
    pins.clk_reg = 1'b0;
    #1.37;
    forever begin
      pins.clk_reg = 1'b1;
      #2.0;
      pins.clk_reg = 1'b0;
      #2.0;
    end
  end

  // The through-slice chain outputs stay low while test_mode is low
  // (interface specification, clocks, resets and test).
  always @(posedge pins.clk) begin
    if (scan_out[7:0] !== 8'h00) begin
      $error("scan_out[7:0] is %h with test_mode low", scan_out[7:0]);
    end
  end

  // run, engine and watchdog
  table_bench bench;

  initial begin
    bench = new(pins);
    fork
      bench.engine();
      bench.watchdog();
    join_none
    bench.main();
  end

endmodule
