// MBIST gate-level testbench

`timescale 1ns/1ps

module mbist_gate_tb;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CYCLE_LIMIT = 40000;
  localparam int INIT_LIMIT = 2000;
  localparam int ACK_LIMIT = 200;
  localparam int MACROS = 48;

  // register map
  localparam logic [15:0] REG_VERSION = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERROR = 16'h0024;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h0040;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0044;
  localparam logic [15:0] REG_MBIST_FAIL0 = 16'h0048;
  localparam logic [15:0] REG_MBIST_FAIL1 = 16'h004C;
  localparam logic [31:0] VERSION_VALUE = 32'h454E_0001;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [9:0] scan_out;

  longint cycle = 0;
  int errors = 0;
  logic [MACROS-1:0] expected_fail;

  // drive the block in functional mode with idle pipes
  encap_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .resolve0_req_valid(1'b0),
    .resolve0_req_ready(),
    .resolve0_req_id(10'd0),
    .resolve0_rsp_valid(),
    .resolve0_rsp_hit(),
    .resolve0_rsp_handle(),
    .fetch0_req_valid(1'b0),
    .fetch0_req_ready(),
    .fetch0_req_drop(1'b0),
    .fetch0_req_handle(20'd0),
    .fetch0_rsp_valid(),
    .fetch0_rsp_length(),
    .fetch0_rsp_template(),
    .resolve1_req_valid(1'b0),
    .resolve1_req_ready(),
    .resolve1_req_id(10'd0),
    .resolve1_rsp_valid(),
    .resolve1_rsp_hit(),
    .resolve1_rsp_handle(),
    .fetch1_req_valid(1'b0),
    .fetch1_req_ready(),
    .fetch1_req_drop(1'b0),
    .fetch1_req_handle(20'd0),
    .fetch1_rsp_valid(),
    .fetch1_rsp_length(),
    .fetch1_rsp_template(),
    .resolve2_req_valid(1'b0),
    .resolve2_req_ready(),
    .resolve2_req_id(10'd0),
    .resolve2_rsp_valid(),
    .resolve2_rsp_hit(),
    .resolve2_rsp_handle(),
    .fetch2_req_valid(1'b0),
    .fetch2_req_ready(),
    .fetch2_req_drop(1'b0),
    .fetch2_req_handle(20'd0),
    .fetch2_rsp_valid(),
    .fetch2_rsp_length(),
    .fetch2_rsp_template(),
    .resolve3_req_valid(1'b0),
    .resolve3_req_ready(),
    .resolve3_req_id(10'd0),
    .resolve3_rsp_valid(),
    .resolve3_rsp_hit(),
    .resolve3_rsp_handle(),
    .fetch3_req_valid(1'b0),
    .fetch3_req_ready(),
    .fetch3_req_drop(1'b0),
    .fetch3_req_handle(20'd0),
    .fetch3_rsp_valid(),
    .fetch3_rsp_length(),
    .fetch3_rsp_template()
  );

  // run both clocks
  // The register clock starts off the core clock's grid, so the two stay
  // asynchronous as in the block's use.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.37;
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string macro_name(int macro);
    case (macro)
      40: return "staging buffer";
      41: return "free map 0";
      42: return "free map 1";
      43: return "master copy 0";
      44: return "master copy 1";
      45: return "master copy 2";
      46: return "master copy 3";
      47: return "retire queue";
      default: begin
        if (macro % 10 < 8) begin
          return $sformatf("slice %0d slab bank %0d", macro / 10, macro % 10);
        end
        return $sformatf("slice %0d descriptor %0d", macro / 10, macro % 10 - 8);
      end
    endcase
  endfunction

  task automatic error(string text);
    errors++;
    $display("mbist: error at cycle %0d: %s", cycle, text);
    $fflush;
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL");
    end
    $fflush;
    $finish;
  endtask

  // Drive the port on the falling edge of clk_reg, away from the edge at
  // which the port samples it.
  task automatic transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      error($sformatf("no acknowledge within %0d register cycles at 0x%04h", ACK_LIMIT, address));
      finish();
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      error($sformatf("acknowledge stuck high after 0x%04h", address));
      finish();
    end
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    transfer(1'b1, address, wdata, ignored);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] rdata);
    transfer(1'b0, address, '0, rdata);
    if ($isunknown(rdata)) begin
      error($sformatf("read of 0x%04h returned 0x%08h", address, rdata));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [31:0] error_bits;
    logic [MACROS-1:0] fail_bits;
    longint started;
    longint elapsed;
    longint reported;

    // read the expected fail bits
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%h", expected_fail)) begin
      $display("mbist: expecting fail bits 0x%012h", expected_fail);
    end else begin
      $display("mbist: expecting every macro to pass");
    end

    // reset both domains
    // Most flops are reset synchronously, so the core clock runs during
    // the reset.
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    $display("mbist: reset released at cycle %0d", cycle);
    $fflush;

    // wait for the initialization
    data = '0;
    while (data[0] !== 1'b1 && cycle < INIT_LIMIT) begin
      transfer(1'b0, REG_STATUS, '0, data);
    end
    if (data[0] !== 1'b1) begin
      error($sformatf("STATUS.INIT_DONE not set within %0d cycles, STATUS 0x%08h", INIT_LIMIT, data));
      finish();
    end
    $display("mbist: INIT_DONE at cycle %0d", cycle);

    // check the port with VERSION
    read_reg(REG_VERSION, data);
    if (data !== VERSION_VALUE) begin
      error($sformatf("VERSION 0x%08h, expected 0x%08h", data, VERSION_VALUE));
    end

    // set DRAINED, which the start requires
    write_reg(REG_CTRL, 32'h2);
    read_reg(REG_CTRL, data);
    if (data !== 32'h2) begin
      error($sformatf("CTRL 0x%08h after writing DRAINED, expected 0x00000002", data));
    end
    read_reg(REG_MBIST_STATUS, data);
    if (data !== 32'h0) begin
      error($sformatf("MBIST_STATUS 0x%08h before the start, expected 0", data));
    end

    // A start within 16 cycles of resolve being disabled is refused, so wait
    // well past that.
    repeat (64) @(posedge clk);

    // start the memory test
    @(negedge clk_reg);
    started = cycle;
    $display("mbist: start written at cycle %0d", started);
    $fflush;
    write_reg(REG_MBIST_CTRL, 32'h1);
    read_reg(REG_MBIST_STATUS, data);
    if (data[0] !== 1'b1 && data[1] !== 1'b1) begin
      read_reg(REG_ERROR, error_bits);
      error($sformatf("memory test did not start, MBIST_STATUS 0x%08h, ERROR 0x%08h", data, error_bits));
      finish();
    end

    // poll for DONE
    reported = started;
    while (data[1] !== 1'b1 && cycle - started <= CYCLE_LIMIT) begin
      read_reg(REG_MBIST_STATUS, data);
      if (cycle - reported >= 2000) begin
        reported = cycle;
        $display("mbist: cycle %0d of the run, MBIST_STATUS 0x%08h", cycle - started, data);
        $fflush;
      end
    end
    elapsed = cycle - started;
    if (data[1] !== 1'b1) begin
      error($sformatf("no DONE within %0d cycles of the start, MBIST_STATUS 0x%08h", CYCLE_LIMIT, data));
      finish();
    end
    if (elapsed > CYCLE_LIMIT) begin
      error($sformatf("DONE read %0d cycles after the start, limit %0d", elapsed, CYCLE_LIMIT));
    end
    if (data[0] !== 1'b0) begin
      error($sformatf("MBIST_STATUS 0x%08h shows RUNNING with DONE", data));
    end
    $display("mbist: DONE read %0d cycles after the start", elapsed);

    // read every macro's fail bit
    read_reg(REG_MBIST_FAIL0, fail_low);
    read_reg(REG_MBIST_FAIL1, fail_high);
    if (fail_high[31:16] !== 16'h0) begin
      error($sformatf("MBIST_FAIL1 reserved bits 0x%04h", fail_high[31:16]));
    end
    fail_bits = {fail_high[15:0], fail_low};
    for (int macro = 0; macro < MACROS; macro++) begin
      string result;
      result = "unknown";
      if (fail_bits[macro] === 1'b0) begin
        result = "pass";
      end else if (fail_bits[macro] === 1'b1) begin
        result = "FAIL";
      end
      $display("mbist: macro %0d %s: %s", macro, macro_name(macro), result);
    end

    // compare with the expected outcome
    if (fail_bits !== expected_fail) begin
      error($sformatf("fail bits 0x%012h, expected 0x%012h", fail_bits, expected_fail));
    end
    if (data[2] !== (expected_fail == '0)) begin
      error($sformatf("MBIST_STATUS.PASS %b, expected %b", data[2], expected_fail == '0));
    end

    // check that the block is initialized again and idle
    read_reg(REG_STATUS, data);
    if (data[2:0] !== 3'b001) begin
      error($sformatf("STATUS 0x%08h after the memory test, expected INIT_DONE alone of bits 2:0", data));
    end
    read_reg(REG_ERROR, error_bits);
    if (error_bits !== 32'h0) begin
      error($sformatf("ERROR 0x%08h after the memory test", error_bits));
    end
    $display("mbist: fail bits 0x%012h, expected 0x%012h, %0d cycles", fail_bits, expected_fail, elapsed);
    finish();
  end

endmodule
