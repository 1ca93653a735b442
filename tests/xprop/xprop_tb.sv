// Four-state reset testbench

`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HIGH_PS = 416;
  localparam int CORE_LOW_PS = 417;
  localparam int REG_HALF_PS = 2000;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM_CYCLE = 4;
  localparam int CHECK_FROM_REG_CYCLE = 2;
  localparam int IDLE_CYCLES = 400;
  localparam int WAIT_LIMIT = 1000;

  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_COUNT0 = 16'h0030;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'bx;
  logic rst_reg_n = 1'bx;
  logic [9:0] scan_out;

  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic resolve_req_valid [4];
  logic resolve_req_ready [4];
  logic [9:0] resolve_req_id [4];
  logic resolve_rsp_valid [4];
  logic resolve_rsp_hit [4];
  logic [19:0] resolve_rsp_handle [4];
  logic fetch_req_valid [4];
  logic fetch_req_ready [4];
  logic fetch_req_drop [4];
  logic [19:0] fetch_req_handle [4];
  logic fetch_rsp_valid [4];
  logic [7:0] fetch_rsp_length [4];
  logic [1023:0] fetch_rsp_template [4];

  bit checking = 1'b0;
  bit checking_reg = 1'b0;
  int failures = 0;
  int core_cycle = 0;

  encap_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .scan_out(scan_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .resolve0_req_valid(resolve_req_valid[0]),
    .resolve0_req_ready(resolve_req_ready[0]),
    .resolve0_req_id(resolve_req_id[0]),
    .resolve0_rsp_valid(resolve_rsp_valid[0]),
    .resolve0_rsp_hit(resolve_rsp_hit[0]),
    .resolve0_rsp_handle(resolve_rsp_handle[0]),
    .fetch0_req_valid(fetch_req_valid[0]),
    .fetch0_req_ready(fetch_req_ready[0]),
    .fetch0_req_drop(fetch_req_drop[0]),
    .fetch0_req_handle(fetch_req_handle[0]),
    .fetch0_rsp_valid(fetch_rsp_valid[0]),
    .fetch0_rsp_length(fetch_rsp_length[0]),
    .fetch0_rsp_template(fetch_rsp_template[0]),
    .resolve1_req_valid(resolve_req_valid[1]),
    .resolve1_req_ready(resolve_req_ready[1]),
    .resolve1_req_id(resolve_req_id[1]),
    .resolve1_rsp_valid(resolve_rsp_valid[1]),
    .resolve1_rsp_hit(resolve_rsp_hit[1]),
    .resolve1_rsp_handle(resolve_rsp_handle[1]),
    .fetch1_req_valid(fetch_req_valid[1]),
    .fetch1_req_ready(fetch_req_ready[1]),
    .fetch1_req_drop(fetch_req_drop[1]),
    .fetch1_req_handle(fetch_req_handle[1]),
    .fetch1_rsp_valid(fetch_rsp_valid[1]),
    .fetch1_rsp_length(fetch_rsp_length[1]),
    .fetch1_rsp_template(fetch_rsp_template[1]),
    .resolve2_req_valid(resolve_req_valid[2]),
    .resolve2_req_ready(resolve_req_ready[2]),
    .resolve2_req_id(resolve_req_id[2]),
    .resolve2_rsp_valid(resolve_rsp_valid[2]),
    .resolve2_rsp_hit(resolve_rsp_hit[2]),
    .resolve2_rsp_handle(resolve_rsp_handle[2]),
    .fetch2_req_valid(fetch_req_valid[2]),
    .fetch2_req_ready(fetch_req_ready[2]),
    .fetch2_req_drop(fetch_req_drop[2]),
    .fetch2_req_handle(fetch_req_handle[2]),
    .fetch2_rsp_valid(fetch_rsp_valid[2]),
    .fetch2_rsp_length(fetch_rsp_length[2]),
    .fetch2_rsp_template(fetch_rsp_template[2]),
    .resolve3_req_valid(resolve_req_valid[3]),
    .resolve3_req_ready(resolve_req_ready[3]),
    .resolve3_req_id(resolve_req_id[3]),
    .resolve3_rsp_valid(resolve_rsp_valid[3]),
    .resolve3_rsp_hit(resolve_rsp_hit[3]),
    .resolve3_rsp_handle(resolve_rsp_handle[3]),
    .fetch3_req_valid(fetch_req_valid[3]),
    .fetch3_req_ready(fetch_req_ready[3]),
    .fetch3_req_drop(fetch_req_drop[3]),
    .fetch3_req_handle(fetch_req_handle[3]),
    .fetch3_rsp_valid(fetch_rsp_valid[3]),
    .fetch3_rsp_length(fetch_rsp_length[3]),
    .fetch3_rsp_template(fetch_rsp_template[3])
  );

  // clocks
  // clk_reg starts off the core phase so that the two never share an edge.
  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  initial begin
    #1300;
    forever #REG_HALF_PS clk_reg = ~clk_reg;
  end

  function automatic bit known(logic [1023:0] value);
    return ^value !== 1'bx;
  endfunction

  task automatic flag(string name);
    failures++;
    if (failures <= 20) begin
      $display("xprop: %s unknown at %0t ps, core cycle %0d: FAIL", name, $time, core_cycle);
    end
  endtask

  // core outputs, sampled at every falling clk edge
  always @(negedge clk) begin
    core_cycle++;
    if (checking) begin
      if (!known(scan_out)) flag("scan_out");
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (!known(resolve_req_ready[pipe])) flag($sformatf("resolve%0d_req_ready", pipe));
        if (!known(resolve_rsp_valid[pipe])) flag($sformatf("resolve%0d_rsp_valid", pipe));
        if (!known(resolve_rsp_hit[pipe])) flag($sformatf("resolve%0d_rsp_hit", pipe));
        if (!known(fetch_req_ready[pipe])) flag($sformatf("fetch%0d_req_ready", pipe));
        if (!known(fetch_rsp_valid[pipe])) flag($sformatf("fetch%0d_rsp_valid", pipe));
        if (resolve_rsp_valid[pipe] === 1'b1 && !known(resolve_rsp_handle[pipe])) begin
          flag($sformatf("resolve%0d_rsp_handle with its valid high", pipe));
        end
        if (fetch_rsp_valid[pipe] === 1'b1 && !(known(fetch_rsp_length[pipe]) && known(fetch_rsp_template[pipe]))) begin
          flag($sformatf("fetch%0d_rsp_length or template with its valid high", pipe));
        end
      end
    end
  end

  // register port outputs, sampled at every falling clk_reg edge
  always @(negedge clk_reg) begin
    if (checking_reg) begin
      if (!known(reg_ack)) flag("reg_ack");
      if (reg_ack === 1'b1 && !known(reg_rdata)) flag("reg_rdata with reg_ack high");
    end
  end

  // Four-phase transfer, driven on the falling clk_reg edge. Address and
  // data are unknown outside a transfer, so that nothing may depend on them.
  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xprop: no reg_ack for address 0x%04h: FAIL", address);
      failures++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("xprop: reg_ack stays high after address 0x%04h: FAIL", address);
      failures++;
    end
  endtask

  task automatic read_register(string name, logic [15:0] address, output logic [31:0] value);
    transfer(1'b0, address, 'x, value);
    $display("xprop: read %s = 0x%08h", name, value);
  endtask

  task automatic write_register(string name, logic [15:0] address, logic [31:0] value);
    logic [31:0] ignored;
    transfer(1'b1, address, value, ignored);
    $display("xprop: wrote %s = 0x%08h", name, value);
  endtask

  // one miss on every pipe, retired by a drop on the same pipe
  task automatic resolve_and_drop(int pipe);
    int waited;
    logic [19:0] handle;
    @(negedge clk);
    resolve_req_valid[pipe] = 1'b1;
    resolve_req_id[pipe] = 10'(pipe * 5);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (resolve_req_ready[pipe] !== 1'b1 && waited < WAIT_LIMIT);
    resolve_req_valid[pipe] = 1'b0;
    resolve_req_id[pipe] = 'x;
    waited = 0;
    while (resolve_rsp_valid[pipe] !== 1'b1 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (resolve_rsp_valid[pipe] !== 1'b1) begin
      $display("xprop: no resolve response on pipe %0d: FAIL", pipe);
      failures++;
      return;
    end
    handle = resolve_rsp_handle[pipe];
    $display("xprop: pipe %0d resolved ID %0d, hit %b, handle 0x%05h", pipe, pipe * 5, resolve_rsp_hit[pipe], handle);
    fetch_req_valid[pipe] = 1'b1;
    fetch_req_drop[pipe] = 1'b1;
    fetch_req_handle[pipe] = handle;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (fetch_req_ready[pipe] !== 1'b1 && waited < WAIT_LIMIT);
    fetch_req_valid[pipe] = 1'b0;
    fetch_req_drop[pipe] = 1'bx;
    fetch_req_handle[pipe] = 'x;
  endtask

  initial begin
    logic [31:0] value;
    bit no_reset;
    no_reset = $test$plusargs("no_reset");

    // idle pipes, data unknown while valid is low
    for (int pipe = 0; pipe < 4; pipe++) begin
      resolve_req_valid[pipe] = 1'b0;
      resolve_req_id[pipe] = 'x;
      fetch_req_valid[pipe] = 1'b0;
      fetch_req_drop[pipe] = 1'bx;
      fetch_req_handle[pipe] = 'x;
    end
    $display("xprop: data outputs (handles, lengths, templates, reg_rdata) are checked only while their valid or reg_ack is high");

    // Assert both resets with a falling edge, so the asynchronous assertion
    // is seen, and check each domain once its reset has acted.
    #100;
    if (no_reset) begin
      rst_n = 1'b1;
      rst_reg_n = 1'b1;
      $display("xprop: no reset applied");
    end else begin
      rst_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    fork
      begin
        repeat (CHECK_FROM_CYCLE) @(negedge clk);
        checking = 1'b1;
        $display("xprop: checking core outputs from core cycle %0d, in reset", core_cycle);
      end
      begin
        repeat (CHECK_FROM_REG_CYCLE) @(posedge clk_reg);
        checking_reg = 1'b1;
        $display("xprop: checking register port outputs from %0t ps, in reset", $time);
      end
    join
    repeat (RESET_CYCLES) @(negedge clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    $display("xprop: resets released at core cycle %0d", core_cycle);

    // idle through initialization
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xprop: %0d idle cycles done", IDLE_CYCLES);
    read_register("STATUS", ADDRESS_STATUS, value);
    if (value[0] !== 1'b1) begin
      $display("xprop: STATUS.INIT_DONE not set after %0d cycles: FAIL", IDLE_CYCLES);
      failures++;
    end

    // enable resolve, then one miss and one drop on every pipe
    write_register("CTRL", ADDRESS_CTRL, 32'h2);
    repeat (40) @(negedge clk);
    write_register("CTRL", ADDRESS_CTRL, 32'h3);
    repeat (40) @(negedge clk);
    read_register("STATUS", ADDRESS_STATUS, value);
    for (int pipe = 0; pipe < 4; pipe++) begin
      resolve_and_drop(pipe);
    end
    repeat (40) @(negedge clk);
    read_register("COUNT0", ADDRESS_COUNT0, value);
    if (!known(value)) begin
      $display("xprop: COUNT0 unknown: FAIL");
      failures++;
    end
    repeat (20) @(negedge clk);

    $display("xprop: %0d core cycles, %0d unknown outputs or errors", core_cycle, failures);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
