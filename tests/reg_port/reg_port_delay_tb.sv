// Register port netlist with crossing and reset delays

// Keep 100 fs precision, so that a pin delay such as 275.5 ps is taken
// exactly rather than rounded to a whole picosecond.
`timescale 1ns/100fs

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
  localparam int NEW_COMMAND_CYCLES = 8;

  // words read
  localparam logic [13:0] WORD_X = 14'h0123;
  localparam logic [13:0] WORD_Y = 14'h0456;
  localparam logic [13:0] WORD_CHECK = 14'h0789;
  localparam logic [13:0] WORD_COMMAND = 14'h0003;
  localparam logic [13:0] WORD_DESC = 14'h0007;

  // sweeps
  localparam int CLK_PHASES = 17;
  localparam int RESET_INSTANTS = 16;
  localparam int CROSSINGS = 6;
  localparam int LEADS = 12;
  localparam int ACK_PHASES = 4;
  localparam int ACK_LEADS = 8;
  localparam int PIN_LEADS = 8;

  // outcomes
  localparam int GOOD = 0;
  localparam int STALE = 1;
  localparam int WRONG = 2;
  localparam int HUNG = 3;
  localparam int LATE = 4;
  localparam int STUCK = 5;
  localparam int TWICE = 6;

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

  // reg_ack and reg_rdata at the master's pins, each a transport delay
  // pin_delay behind the port's output
  real pin_delay = 0.0;
  logic ack_pin;
  logic [31:0] rdata_pin;

  always @(reg_ack) begin
    ack_pin <= #(pin_delay) reg_ack;
  end

  always @(reg_rdata) begin
    rdata_pin <= #(pin_delay) reg_rdata;
  end

  // Completes a raised transfer as a master that samples its pins at
  // clk_reg rising edges: the first edge with reg_ack high acknowledges it,
  // with that edge's read data, and reg_req falls at the next falling edge.
  // edges counts the rising edges up to the acknowledge, and ok is clear
  // when reg_ack did not rise or did not fall within the limit.
  task complete_transfer(input int limit, output logic [31:0] read_data, output int edges, output bit ok);
    logic seen;
    int waited;
    seen = 1'b0;
    edges = 0;
    while (!seen && edges < limit) begin
      @(posedge clk_reg);
      seen = ack_pin === 1'b1;
      read_data = rdata_pin;
      edges++;
    end
    ok = seen;
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (seen && waited < limit) begin
      @(posedge clk_reg);
      seen = ack_pin !== 1'b0;
      waited++;
    end
    ok = ok && !seen;
  endtask

  // While watching is set, the master takes the first clk_reg rising edge
  // with reg_ack high at its pin as the acknowledge of the transfer it has
  // raised, whatever rst_reg_n is. Tasks read the result at falling edges.
  bit watching;
  bit acknowledged;
  logic [31:0] acknowledged_data;

  always @(posedge clk_reg) begin
    if (watching && !acknowledged && ack_pin === 1'b1) begin
      acknowledged = 1'b1;
      acknowledged_data = rdata_pin;
    end
  end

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
  // assertion. An acknowledge that the master sees inside the reset
  // completes the transfer, and otherwise the master repeats it as its
  // first transfer after the release. The write must reach the register
  // block exactly once, the read must return the register's value, and a
  // read after the release must be served.
  int edge_faults [8];
  int edge_acks_in_reset;

  task ack_edge_case(input bit write, input real phase, input real lead, output int outcome);
    logic [31:0] data;
    logic [31:0] check_data;
    bit ready;
    bit ok;
    bit check_ok;
    realtime start;
    int rise_edge;
    int writes;
    int edges;
    int waited;
    string kind;
    string when;
    outcome = GOOD;
    kind = write ? "write" : "read";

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
      edge_faults[HUNG]++;
      report($sformatf("%0s, clk phase %0.3f ns: no reg_ack without a reset", kind, phase));
      return;
    end
    rise_edge = $rtoi(($realtime - start - REG_PERIOD / 2.0) / REG_PERIOD + 0.5) + 1;
    finish_transfer(ACK_LIMIT, data, ok);

    // second run, cut by the reset
    restart(ready);
    align_clk(phase);
    writes = command_writes;
    raise_transfer(write);
    acknowledged = 1'b0;
    watching = 1'b1;
    start = $realtime;
    #(start + REG_PERIOD / 2.0 + REG_PERIOD * (rise_edge - 1) - lead - $realtime);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #(1.5 * REG_PERIOD);
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    watching = 1'b0;
    ok = 1'b1;
    data = acknowledged_data;
    when = "in reset";
    if (acknowledged) begin
      edge_acks_in_reset++;
    end

    // the repeat, as the first transfer after the release
    if (!acknowledged) begin
      reg_write = write;
      reg_req = 1'b1;
      complete_transfer(ACK_LIMIT, data, edges, ok);
      when = "by its repeat";
    end

    // a read after the release
    @(negedge clk_reg);
    raise_read(WORD_CHECK);
    complete_transfer(ACK_LIMIT, check_data, edges, check_ok);
    repeat (20) @(negedge clk_reg);
    writes = command_writes - writes;

    // each fault is counted, and the case takes the first
    if (!ok) begin
      outcome = HUNG;
      edge_faults[HUNG]++;
      report($sformatf("%0s, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: the repeat was not acknowledged",
                       kind, lead * 1000.0, rise_edge, phase));
    end
    if (write && writes != 1) begin
      outcome = outcome == GOOD ? TWICE : outcome;
      edge_faults[TWICE]++;
      report($sformatf("write, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: acknowledged %0s, COMMAND written %0d times",
                       lead * 1000.0, rise_edge, phase, when, writes));
    end
    if (!write && ok && data != word_value(WORD_DESC)) begin
      outcome = outcome == GOOD ? WRONG : outcome;
      edge_faults[WRONG]++;
      report($sformatf("read, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: acknowledged %0s with 0x%08h",
                       lead * 1000.0, rise_edge, phase, when, data));
    end
    if (!check_ok || check_data != word_value(WORD_CHECK)) begin
      outcome = outcome == GOOD ? STUCK : outcome;
      edge_faults[STUCK]++;
      report($sformatf("%0s, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: the next read gave 0x%08h, ok %b",
                       kind, lead * 1000.0, rise_edge, phase, check_data, check_ok));
    end
  endtask

  // ------------------------------------------------------------------
  // port reset against the acknowledge at the master's pin

  // A first run finds the clk_reg rising edge at which the master first sees
  // reg_ack high at its pin for a write of 1 to COMMAND. A second run
  // asserts rst_reg_n lead ns before that edge for one and a half clk_reg
  // cycles, and the master lowers reg_req at the assertion. The master
  // repeats the write after the release only when it saw no acknowledge,
  // and eight clk_reg cycles after the release it writes COMMAND = 1 again
  // as a new command. The register block must execute exactly two COMMAND
  // writes. Every failing case is printed.
  int pin_writes [4];
  int pin_acks;
  int pin_hung;

  task ack_pin_case(input real phase, input real lead, output bit good);
    logic [31:0] data;
    bit ready;
    bit ok;
    bit repeat_ok;
    bit command_ok;
    int seen_edge;
    int edges;
    int writes;
    realtime released;
    realtime start;
    good = 1'b0;

    // first run
    restart(ready);
    align_clk(phase);
    raise_transfer(1'b1);
    complete_transfer(ACK_LIMIT, data, seen_edge, ok);
    if (!ready || !ok) begin
      pin_hung++;
      errors++;
      $display("reg_port_delays: ack pin, reg_ack pin +%0g ps, clk phase %0.3f ns: no reg_ack without a reset",
               pin_delay * 1000.0, phase);
      return;
    end

    // second run, cut by the reset
    restart(ready);
    align_clk(phase);
    writes = command_writes;
    raise_transfer(1'b1);
    acknowledged = 1'b0;
    watching = 1'b1;
    start = $realtime;
    #(start + REG_PERIOD / 2.0 + REG_PERIOD * (seen_edge - 1) - lead - $realtime);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #(1.5 * REG_PERIOD);
    rst_reg_n = 1'b1;
    released = $realtime;
    @(negedge clk_reg);
    watching = 1'b0;

    // the repeat, only without an acknowledge
    repeat_ok = 1'b1;
    if (!acknowledged) begin
      reg_req = 1'b1;
      complete_transfer(ACK_LIMIT, data, edges, repeat_ok);
    end

    // the new command
    while ($realtime < released + NEW_COMMAND_CYCLES * REG_PERIOD) begin
      @(negedge clk_reg);
    end
    raise_transfer(1'b1);
    complete_transfer(ACK_LIMIT, data, edges, command_ok);
    repeat (20) @(negedge clk_reg);
    writes = command_writes - writes;

    pin_writes[writes > 3 ? 3 : writes]++;
    pin_acks += acknowledged ? 1 : 0;
    if (!ready || !repeat_ok || !command_ok) begin
      pin_hung++;
    end
    good = ready && repeat_ok && command_ok && writes == 2;
    if (!good) begin
      errors++;
      $display("reg_port_delays: ack pin, reg_ack pin +%0g ps, rst_reg_n %0.0f ps before rising edge %0d, clk phase %0.3f ns: %0s, COMMAND writes executed %0d, expected 2, repeat ok %b, new command ok %b",
               pin_delay * 1000.0, lead * 1000.0, seen_edge, phase,
               acknowledged ? "acknowledged in reset" : "repeated", writes, repeat_ok, command_ok);
    end
  endtask

  // digits with at most one point
  function automatic bit plain_number(input string text);
    int points;
    points = 0;
    plain_number = text.len() > 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ".") begin
        points++;
      end else if (text[index] < "0" || text[index] > "9") begin
        plain_number = 1'b0;
      end
    end
    plain_number = plain_number && points <= 1;
  endfunction

  // ------------------------------------------------------------------
  // sweeps

  initial begin
    int outcome;
    int counts [6];
    int core_failed;
    int port_failed;
    int edge_failed;
    int edge_counts [8];
    int pin_failed;
    int pin_cases;
    int delay_failed;
    int start;
    bit good;
    real value;
    real pin_delays [$];
    string pin_text;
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
        edge_acks_in_reset = 0;
        for (int phase = 0; phase < ACK_PHASES; phase++) begin
          for (int lead = 1; lead <= ACK_LEADS; lead++) begin
            ack_edge_case(write[0], 0.013 + 0.2 * phase, 0.005 * lead, outcome);
            edge_counts[outcome]++;
          end
        end
        edge_failed += ACK_PHASES * ACK_LEADS - edge_counts[GOOD];
        $display("reg_port_delays: ack edge reset, %0s, port_state and reg_rdata +%0.0f ps, reg_ack +%0.0f ps: %0d of %0d acknowledged in reset, %0d not written once, %0d wrong, %0d hung, %0d with the next read failing",
                 write ? "write" : "read", spreads[spread][0] * 1000.0, spreads[spread][1] * 1000.0,
                 edge_acks_in_reset, ACK_PHASES * ACK_LEADS, edge_faults[TWICE], edge_faults[WRONG], edge_faults[HUNG],
                 edge_faults[STUCK]);
      end
    end
    set_state_delay(0.0);
    set_data_delay(0.0);
    set_ack_delay(0.0);
    $display("reg_port_delays: ack edge reset %0s, %0d of %0d cases failed", edge_failed == 0 ? "PASS" : "FAIL", edge_failed,
             3 * 2 * ACK_PHASES * ACK_LEADS);

    // pin delays in ps, from the run script
    pin_failed = 0;
    pin_cases = 0;
    if (!$value$plusargs("pin_delays_ps=%s", pin_text)) begin
      pin_text = "";
    end
    start = 0;
    for (int index = 0; index <= pin_text.len(); index++) begin
      if (index == pin_text.len() || pin_text[index] == ",") begin
        if (plain_number(pin_text.substr(start, index - 1)) && $sscanf(pin_text.substr(start, index - 1), "%f", value) == 1
            && value < 1000.0 * REG_PERIOD) begin
          pin_delays.push_back(value / 1000.0);
        end else begin
          pin_failed++;
          errors++;
          $display("reg_port_delays: ack pin, pin delay '%0s' of +pin_delays_ps=%0s is not a delay below one clk_reg period",
                   pin_text.substr(start, index - 1), pin_text);
        end
        start = index + 1;
      end
    end

    // each pin delay, clk phase and reset lead, without flip-flop delays
    set_crossing_delay(0.0);
    foreach (pin_delays[delay]) begin
      pin_delay = pin_delays[delay];
      for (int index = 0; index < 4; index++) begin
        pin_writes[index] = 0;
      end
      pin_acks = 0;
      pin_hung = 0;
      delay_failed = 0;
      for (int phase = 0; phase < ACK_PHASES; phase++) begin
        for (int lead = 0; lead < PIN_LEADS; lead++) begin
          ack_pin_case(0.013 + 0.2 * phase, 0.025 + 0.05 * lead, good);
          delay_failed += good ? 0 : 1;
        end
      end
      pin_failed += delay_failed;
      pin_cases += ACK_PHASES * PIN_LEADS;
      $display("reg_port_delays: ack pin reset, reg_ack pin +%0g ps: %0d of %0d cases failed, %0d acknowledged in reset, COMMAND executed 0, 1, 2, 3 or more times in %0d, %0d, %0d, %0d, %0d hung",
               pin_delay * 1000.0, delay_failed, ACK_PHASES * PIN_LEADS, pin_acks,
               pin_writes[0], pin_writes[1], pin_writes[2], pin_writes[3], pin_hung);
    end
    pin_delay = 0.0;
    if (pin_cases == 0) begin
      pin_failed++;
      $display("reg_port_delays: ack pin, no pin delay given");
    end
    $display("reg_port_delays: ack pin reset %0s, %0d of %0d cases failed", pin_failed == 0 ? "PASS" : "FAIL", pin_failed, pin_cases);

    if (core_failed == 0 && port_failed == 0 && edge_failed == 0 && pin_failed == 0 && errors == 0) begin
      $display("DELAYS PASS");
    end else begin
      $display("DELAYS FAIL");
    end
    $finish;
  end

endmodule
