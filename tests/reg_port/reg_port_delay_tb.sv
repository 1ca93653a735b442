// Register port netlist with crossing and reset delays

`timescale 1ns/1ps

module reg_port_delay_tb;

  // clocks
  localparam real REG_PERIOD = 4.0;
  localparam real CLK_HIGH = 0.416;
  localparam real CLK_LOW = 0.417;

  // The stand-in for the version manager raises core_up this many clk
  // cycles after its reset, far sooner than the design, to keep runs short.
  localparam int INIT_CYCLES = 40;

  // limits in clk_reg cycles
  localparam int ACK_LIMIT = 200;
  localparam int HANG_LIMIT = 3000;
  localparam int CORE_RESET_EDGES = 4;
  localparam int RECOVERY_READS = 40;

  // words read
  localparam logic [13:0] WORD_X = 14'h0123;
  localparam logic [13:0] WORD_Y = 14'h0456;
  localparam logic [13:0] WORD_CHECK = 14'h0789;
  localparam logic [13:0] WORD_COMMAND = 14'h0010;
  localparam logic [13:0] WORD_DESC = 14'h0014;

  // sweeps
  localparam int CLK_PHASES = 17;
  localparam int RESET_INSTANTS = 16;
  localparam int CROSSINGS = 6;
  localparam int LEADS = 12;
  localparam int ACK_PHASES = 4;
  localparam int ACK_LEADS = 8;

  // outcomes
  localparam int GOOD = 0;
  localparam int STALE = 1;
  localparam int WRONG = 2;
  localparam int HUNG = 3;
  localparam int LATE = 4;
  localparam int STUCK = 5;
  localparam int TWICE = 6;
  localparam int IN_RESET = 7;

  logic clk_reg;
  logic clk;
  logic rst_reg_n;
  logic rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic core_rst_n;
  logic core_up;
  wire access_valid;
  wire access_write;
  wire [13:0] access_word;
  wire [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  reg_port dut (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_reset_n (rst_n),
    .test_mode    (1'b0),
    .core_up      (core_up),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // set_state_delay, set_ack_delay, set_data_delay and set_crossing_delay
  // for this netlist
  `include "delay_table.vh"

  // read data of each word, never zero
  function automatic logic [31:0] word_value(input logic [13:0] word);
    word_value = {2'b01, word, 2'b10, word};
  endfunction

  // ------------------------------------------------------------------
  // clocks

  initial begin
    clk_reg = 1'b0;
    #1.0;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // clk stays low until clk_align when that is set, which places its rising
  // edges at a chosen phase against clk_reg
  real clk_align;

  initial begin
    clk = 1'b0;
    clk_align = 0.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      if (clk_align > $realtime + CLK_LOW) begin
        #(clk_align - $realtime);
        clk_align = 0.0;
      end else begin
        #(CLK_LOW);
      end
    end
  end

  // ------------------------------------------------------------------
  // core side stand-ins

  // core reset as the top synchronizes it
  logic core_first;
  logic core_synced;
  logic core_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_first <= 1'b0;
      core_synced <= 1'b0;
    end else begin
      core_first <= 1'b1;
      core_synced <= core_first;
    end
  end

  always @(posedge clk) begin
    core_stage <= core_synced;
    core_rst_n <= core_stage;
  end

  // core_up after initialization
  int init_count;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      core_up <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      core_up <= 1'b1;
    end
  end

  // register block: every access answers four cycles after it starts
  logic [2:0] pending;
  logic [31:0] read_value;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
      access_done <= 1'b0;
    end else begin
      pending <= {pending[1:0], access_valid};
      access_done <= pending[2];
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      read_value <= access_write ? 32'd0 : word_value(access_word);
    end
  end

  always @(posedge clk) begin
    if (pending[2]) begin
      access_rdata <= read_value;
    end
  end

  // writes that reach the register block, by word
  int command_writes;

  always @(posedge clk) begin
    if (access_valid && access_write && access_word == WORD_COMMAND) begin
      command_writes++;
    end
  end

  // ------------------------------------------------------------------
  // master

  // raise a read on the falling clk_reg edge
  task raise_read(input logic [13:0] word);
    reg_write = 1'b0;
    reg_addr = {word, 2'b00};
    reg_wdata = $random;
    reg_req = 1'b1;
  endtask

  // Completes a raised transfer. ok is clear when reg_ack did not rise or
  // did not fall within the limit.
  task finish_transfer(input int limit, output logic [31:0] read_data, output bit ok);
    int waited;
    waited = 0;
    while (!reg_ack && waited < limit) begin
      @(negedge clk_reg);
      waited++;
    end
    ok = reg_ack;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < limit) begin
      @(negedge clk_reg);
      waited++;
    end
    ok = ok && !reg_ack;
  endtask

  task read_word(input logic [13:0] word, output logic [31:0] read_data, output bit ok);
    @(negedge clk_reg);
    raise_read(word);
    @(negedge clk_reg);
    finish_transfer(ACK_LIMIT, read_data, ok);
  endtask

  // Resets both sides, waits for the core and reads one word. Returns
  // whether that read was answered correctly.
  task restart(output bit ready);
    logic [31:0] data;
    bit ok;
    clk_align = 0.0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(negedge clk_reg);
    read_word(WORD_CHECK, data, ok);
    ready = ok && data == word_value(WORD_CHECK);
  endtask

  int errors;
  int shown;

  function void report(input string text);
    errors++;
    if (shown < 20) begin
      shown++;
      $display("reg_port_delays: %s", text);
    end
  endfunction

  // ------------------------------------------------------------------
  // core reset while a read waits for the core

  // rst_n falls lead ns before the second clk_reg rising edge after the
  // request. The read must be acknowledged with zero by the fourth rising
  // edge, and the port must serve reads again once the core is up.
  task core_reset_case(input real lead, output int outcome);
    logic [31:0] data;
    bit ready;
    bit ok;
    int edges;
    int reads;
    restart(ready);
    outcome = GOOD;
    if (!ready) begin
      outcome = WRONG;
      report($sformatf("rst_n %0.0f ps before the edge: the first read after the restart failed", lead * 1000.0));
    end
    @(negedge clk_reg);
    raise_read(WORD_X);
    #(1.5 * REG_PERIOD - lead);
    rst_n = 1'b0;

    // acknowledge within the port's reach of the reset
    edges = 0;
    while (!reg_ack && edges < HANG_LIMIT) begin
      @(negedge clk_reg);
      edges++;
    end
    if (!reg_ack) begin
      outcome = HUNG;
      report($sformatf("rst_n %0.0f ps before the edge: no reg_ack after %0d clk_reg cycles, port_state %b, reg_ack %b",
                       lead * 1000.0, HANG_LIMIT, dut.port_state, reg_ack));
    end else if (edges > CORE_RESET_EDGES) begin
      outcome = LATE;
      report($sformatf("rst_n %0.0f ps before the edge: reg_ack at rising edge %0d, %0d allowed",
                       lead * 1000.0, edges, CORE_RESET_EDGES));
    end else if (reg_rdata != 0) begin
      outcome = WRONG;
      report($sformatf("rst_n %0.0f ps before the edge: reg_rdata 0x%08h, expected zero", lead * 1000.0, reg_rdata));
    end
    finish_transfer(ACK_LIMIT, data, ok);
    if (!ok && outcome == GOOD) begin
      outcome = STUCK;
      report($sformatf("rst_n %0.0f ps before the edge: reg_ack stayed high", lead * 1000.0));
    end

    // release the core and read until it answers
    repeat (10) @(negedge clk_reg);
    rst_n = 1'b1;
    data = '0;
    ok = 1'b1;
    reads = 0;
    while (ok && data == 0 && reads < RECOVERY_READS) begin
      read_word(WORD_Y, data, ok);
      reads++;
    end
    if (outcome == GOOD && (!ok || data != word_value(WORD_Y))) begin
      outcome = STUCK;
      report($sformatf("rst_n %0.0f ps before the edge: read after the core reset gave 0x%08h after %0d reads, ok %b",
                       lead * 1000.0, data, reads, ok));
    end
  endtask

  // ------------------------------------------------------------------
  // short port reset between two reads

  // A read of X meets a 300 ps rst_reg_n pulse at offset ns after its request,
  // and a read of Y is raised in the first clk_reg cycle after the release.
  // clk rises phase ns after the first clk_reg rising edge of the request.
  task port_reset_case(input real phase, input real offset, output int outcome);
    logic [31:0] data;
    bit ready;
    bit ok;
    restart(ready);
    @(negedge clk_reg);
    clk_align = $realtime + 2.5 * REG_PERIOD + phase;
    repeat (2) @(negedge clk_reg);
    raise_read(WORD_X);
    #(offset);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #0.3;
    rst_reg_n = 1'b1;
    read_word(WORD_Y, data, ok);
    if (ready && ok && data == word_value(WORD_Y)) begin
      outcome = GOOD;
    end else if (ok && data == word_value(WORD_X)) begin
      outcome = STALE;
    end else begin
      outcome = WRONG;
    end
    if (outcome != GOOD) begin
      report($sformatf("port reset %0.3f ns after the request, clk phase %0.3f ns: read of Y gave 0x%08h, ok %b, start %b",
                       offset, phase, data, ok, ready));
    end
  endtask

  // ------------------------------------------------------------------
  // port reset just before the edge that raises reg_ack

  // raise a write of 1 to COMMAND or a read of ARG_DESC on the falling edge
  task raise_transfer(input bit write);
    reg_write = write;
    reg_addr = {write ? WORD_COMMAND : WORD_DESC, 2'b00};
    reg_wdata = write ? 32'd1 : $random;
    reg_req = 1'b1;
  endtask

  // place the next clk rising edge phase ns after a clk_reg rising edge
  task align_clk(input real phase);
    @(negedge clk_reg);
    clk_align = $realtime + 2.5 * REG_PERIOD + phase;
    repeat (2) @(negedge clk_reg);
  endtask

  // A first run finds the clk_reg rising edge that raises reg_ack. A second
  // run, identical up to then, asserts rst_reg_n lead ns before that edge
  // for one and a half clk_reg cycles, and the master lowers reg_req at the
  // assertion. It has not seen reg_ack high, so it repeats the transfer as
  // its first one after the release. reg_ack must be low at every rising
  // edge while rst_reg_n is low, the write must reach the register block
  // exactly once and the read must return the register's value.
  int edge_faults [8];

  task ack_edge_case(input bit write, input real phase, input real lead, output int outcome);
    logic [31:0] data;
    bit ready;
    bit ok;
    realtime start;
    int rise_edge;
    int writes_before;
    int acks_in_reset;
    int waited;
    outcome = GOOD;

    // first run
    restart(ready);
    align_clk(phase);
    raise_transfer(write);
    start = $realtime;
    waited = 0;
    while (!reg_ack && waited < ACK_LIMIT) begin
      @(posedge clk_reg or posedge reg_ack);
      waited++;
    end
    if (!reg_ack || !ready) begin
      outcome = HUNG;
      report($sformatf("%0s, clk phase %0.3f ns: no reg_ack without a reset", write ? "write" : "read", phase));
      return;
    end
    rise_edge = $rtoi(($realtime - start - REG_PERIOD / 2.0) / REG_PERIOD + 0.5) + 1;
    finish_transfer(ACK_LIMIT, data, ok);

    // second run, cut by the reset
    restart(ready);
    align_clk(phase);
    writes_before = command_writes;
    raise_transfer(write);
    start = $realtime;
    #(start + REG_PERIOD / 2.0 + REG_PERIOD * (rise_edge - 1) - lead - $realtime);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        #(1.5 * REG_PERIOD);
        rst_reg_n = 1'b1;
      end
    join_none
    acks_in_reset = 0;
    while (!rst_reg_n) begin
      @(posedge clk_reg);
      if (!rst_reg_n && reg_ack) begin
        acks_in_reset++;
      end
    end

    // the repeat, as the first transfer after the release
    @(negedge clk_reg);
    reg_write = write;
    reg_req = 1'b1;
    finish_transfer(ACK_LIMIT, data, ok);
    repeat (20) @(negedge clk_reg);

    // each fault is counted, and the case takes the first
    if (acks_in_reset != 0) begin
      outcome = IN_RESET;
      edge_faults[IN_RESET]++;
      report($sformatf("%0s, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: reg_ack high at %0d rising edges in reset",
                       write ? "write" : "read", lead * 1000.0, rise_edge, phase, acks_in_reset));
    end
    if (!ok) begin
      outcome = outcome == GOOD ? HUNG : outcome;
      edge_faults[HUNG]++;
      report($sformatf("%0s, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: the repeat was not acknowledged",
                       write ? "write" : "read", lead * 1000.0, rise_edge, phase));
    end
    if (write && command_writes - writes_before != 1) begin
      outcome = outcome == GOOD ? TWICE : outcome;
      edge_faults[TWICE]++;
      report($sformatf("write, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: COMMAND written %0d times",
                       lead * 1000.0, rise_edge, phase, command_writes - writes_before));
    end
    if (!write && ok && data != word_value(WORD_DESC)) begin
      outcome = outcome == GOOD ? WRONG : outcome;
      edge_faults[WRONG]++;
      report($sformatf("read, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: repeat read 0x%08h",
                       lead * 1000.0, rise_edge, phase, data));
    end
  endtask

  // ------------------------------------------------------------------
  // sweeps

  initial begin
    int outcome;
    int counts [6];
    int core_failed;
    int port_failed;
    int edge_failed;
    int edge_counts [8];
    real patterns [2][2];
    real spreads [3][2];
    real crossing_delay;
    errors = 0;
    shown = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;

    // reset copy 20 ps later at reg_ack than at port_state, then the reverse
    patterns[0][0] = 0.0;
    patterns[0][1] = 0.020;
    patterns[1][0] = 0.020;
    patterns[1][1] = 0.0;
    core_failed = 0;
    set_crossing_delay(0.0);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 6; index++) begin
        counts[index] = 0;
      end
      set_state_delay(patterns[pattern][0]);
      set_ack_delay(patterns[pattern][1]);
      for (int lead = 1; lead <= LEADS; lead++) begin
        core_reset_case(0.005 * lead, outcome);
        counts[outcome]++;
      end
      core_failed += LEADS - counts[GOOD];
      $display("reg_port_delays: core reset, port_state +%0.0f ps, reg_ack +%0.0f ps: %0d of %0d hung, %0d late, %0d not recovered, %0d wrong",
               patterns[pattern][0] * 1000.0, patterns[pattern][1] * 1000.0, counts[HUNG], LEADS, counts[LATE], counts[STUCK], counts[WRONG]);
    end
    set_state_delay(0.0);
    set_ack_delay(0.0);
    $display("reg_port_delays: core reset %0s, %0d of %0d cases failed", core_failed == 0 ? "PASS" : "FAIL", core_failed, 2 * LEADS);

    // every clk phase against every reset instant, for each crossing delay
    port_failed = 0;
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      for (int index = 0; index < 6; index++) begin
        counts[index] = 0;
      end
      crossing_delay = 0.3 + 0.1 * crossing;
      set_crossing_delay(crossing_delay);
      for (int phase = 0; phase < CLK_PHASES; phase++) begin
        for (int instant = 0; instant < RESET_INSTANTS; instant++) begin
          port_reset_case(0.013 + 0.049 * phase, 2.125 + 0.25 * instant, outcome);
          counts[outcome]++;
        end
      end
      port_failed += CLK_PHASES * RESET_INSTANTS - counts[GOOD];
      $display("reg_port_delays: port reset, crossings %0.0f ps: %0d of %0d reads of Y returned X's data, %0d otherwise wrong",
               crossing_delay * 1000.0, counts[STALE], CLK_PHASES * RESET_INSTANTS, counts[WRONG]);
    end
    $display("reg_port_delays: port reset %0s, %0d of %0d cases failed", port_failed == 0 ? "PASS" : "FAIL", port_failed,
             CROSSINGS * CLK_PHASES * RESET_INSTANTS);

    // reg_ack's D 20 ps later than port_state's and reg_rdata's, the
    // reverse, and no spread
    spreads[0][0] = 0.0;
    spreads[0][1] = 0.020;
    spreads[1][0] = 0.020;
    spreads[1][1] = 0.0;
    spreads[2][0] = 0.0;
    spreads[2][1] = 0.0;
    edge_failed = 0;
    set_crossing_delay(0.3);
    for (int spread = 0; spread < 3; spread++) begin
      set_state_delay(spreads[spread][0]);
      set_data_delay(spreads[spread][0]);
      set_ack_delay(spreads[spread][1]);
      for (int write = 1; write >= 0; write--) begin
        for (int index = 0; index < 8; index++) begin
          edge_counts[index] = 0;
          edge_faults[index] = 0;
        end
        for (int phase = 0; phase < ACK_PHASES; phase++) begin
          for (int lead = 1; lead <= ACK_LEADS; lead++) begin
            ack_edge_case(write[0], 0.013 + 0.2 * phase, 0.005 * lead, outcome);
            edge_counts[outcome]++;
          end
        end
        edge_failed += ACK_PHASES * ACK_LEADS - edge_counts[GOOD];
        $display("reg_port_delays: ack edge reset, %0s, port_state and reg_rdata +%0.0f ps, reg_ack +%0.0f ps: %0d of %0d with reg_ack high in reset, %0d run twice, %0d wrong, %0d hung",
                 write ? "write" : "read", spreads[spread][0] * 1000.0, spreads[spread][1] * 1000.0,
                 edge_faults[IN_RESET], ACK_PHASES * ACK_LEADS, edge_faults[TWICE], edge_faults[WRONG], edge_faults[HUNG]);
      end
    end
    set_state_delay(0.0);
    set_data_delay(0.0);
    set_ack_delay(0.0);
    $display("reg_port_delays: ack edge reset %0s, %0d of %0d cases failed", edge_failed == 0 ? "PASS" : "FAIL", edge_failed,
             3 * 2 * ACK_PHASES * ACK_LEADS);

    if (core_failed == 0 && port_failed == 0 && edge_failed == 0 && errors == 0) begin
      $display("DELAYS PASS");
    end else begin
      $display("DELAYS FAIL");
    end
    $finish;
  end

endmodule
