// In-flight count saturation test

`timescale 1ns/1ps

module vm_retire_tb;

  localparam int COUNT_BITS = 4;
  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;

  logic clk;
  logic rst_n;
  logic resolve_en;
  logic [3:0] inc_valid;
  logic [3:0][1:0] inc_epoch;
  logic [3:0] dec_valid;
  logic [3:0][1:0] dec_epoch;
  logic [1:0] epoch;
  logic push;
  logic [1:0] push_tag;
  logic [10:0] push_base;
  logic [3:0] push_slabs;
  logic pop;
  logic head_ready;
  logic [10:0] head_base;
  logic [3:0] head_slabs;
  logic queue_empty;
  logic [3:0] epoch_queued;
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0] bad;
  logic [3:0] epoch_idle;
  logic all_idle;
  logic counting;
  logic range_error;
  logic bist_ones;
  logic bist_zeros;

  int errors;
  int range_pulses;

  vm_retire #(
    .COUNT_BITS(COUNT_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(1'b0),
    .resolve_en(resolve_en),
    .inc_valid(inc_valid),
    .inc_epoch(inc_epoch),
    .dec_valid(dec_valid),
    .dec_epoch(dec_epoch),
    .epoch(epoch),
    .push(push),
    .push_tag(push_tag),
    .push_base(push_base),
    .push_slabs(push_slabs),
    .pop(pop),
    .head_ready(head_ready),
    .head_base(head_base),
    .head_slabs(head_slabs),
    .queue_empty(queue_empty),
    .epoch_queued(epoch_queued),
    .count(count),
    .bad(bad),
    .epoch_idle(epoch_idle),
    .all_idle(all_idle),
    .counting(counting),
    .range_error(range_error),
    .bist_sel(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_wbit(1'b0),
    .bist_ones(bist_ones),
    .bist_zeros(bist_zeros)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (rst_n && range_error) begin
      range_pulses++;
    end
  end

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("MISS %s (counts %0d %0d %0d %0d, bad %b, idle %b)", text, count[0], count[1], count[2], count[3], bad, epoch_idle);
    end
  endfunction

  // Inputs change on the falling edge.
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Send up to four increments and four decrements to one epoch in a cycle.
  task automatic events(int target, int increments, int decrements);
    step(1);
    for (int slice = 0; slice < 4; slice++) begin
      inc_valid[slice] = slice < increments;
      inc_epoch[slice] = 2'(target);
      dec_valid[slice] = slice < decrements;
      dec_epoch[slice] = 2'(target);
    end
    step(1);
    inc_valid = '0;
    dec_valid = '0;
  endtask

  task automatic settle();
    step(4);
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(2);
    range_pulses = 0;
  endtask

  initial begin
    errors = 0;
    range_pulses = 0;
    rst_n = 1'b0;
    resolve_en = 1'b0;
    inc_valid = '0;
    inc_epoch = '0;
    dec_valid = '0;
    dec_epoch = '0;
    epoch = 2'd0;
    push = 1'b0;
    push_tag = '0;
    push_base = '0;
    push_slabs = '0;
    pop = 1'b0;
    reset_unit();

    // decrements are ignored before the first enable
    $display("decrements before the first enable");
    events(0, 0, 4);
    settle();
    check(count[0] == 0 && !bad[0] && range_pulses == 0 && !counting, "a decrement before the enable was counted");
    resolve_en = 1'b1;
    step(2);
    resolve_en = 1'b0;
    step(2);
    check(counting, "counting not set by the enable");

    // up to the top exactly, then one more
    $display("saturation at the top of epoch 1");
    events(1, 4, 0);
    events(1, 4, 0);
    events(1, 4, 0);
    events(1, 3, 0);
    settle();
    check(count[1] == COUNT_MAX && !bad[1] && range_pulses == 0, "count did not reach its top cleanly");
    events(1, 1, 0);
    settle();
    check(count[1] == COUNT_MAX, "count left its top");
    check(bad[1] && range_pulses > 0, "saturation at the top not flagged");

    // back to zero: a bad epoch never reads idle
    $display("draining the saturated epoch");
    for (int round = 0; round < 4; round++) begin
      events(1, 0, 4);
    end
    settle();
    check(count[1] == 0, "saturated count did not drain to zero");
    check(!epoch_idle[1] && bad[1] && !all_idle, "a saturated epoch was reported idle");

    // below zero
    $display("saturation at zero of epoch 2");
    range_pulses = 0;
    events(2, 3, 0);
    events(2, 0, 4);
    settle();
    check(count[2] == 0 && bad[2] && range_pulses > 0, "saturation at zero not flagged");
    check(!epoch_idle[2], "an underflowed epoch was reported idle");
    events(2, 2, 0);
    events(2, 0, 2);
    settle();
    check(!epoch_idle[2], "an underflowed epoch became idle again");

    // a healthy epoch goes idle, in the same cycles
    $display("a healthy epoch");
    events(3, 4, 0);
    events(3, 2, 3);
    settle();
    check(count[3] == 3 && !epoch_idle[3], "mixed events miscounted");
    events(3, 0, 3);
    settle();
    check(count[3] == 0 && epoch_idle[3] && !bad[3], "a drained healthy epoch is not idle");

    // a run tagged with the bad epoch is never ready to free
    $display("queue head behind a bad epoch");
    epoch = 2'd0;
    step(1);
    push = 1'b1;
    push_tag = 2'd1;
    push_base = 11'd40;
    push_slabs = 4'd3;
    step(1);
    push = 1'b0;
    step(60);
    check(!queue_empty && epoch_queued[1], "the pushed run is not queued");
    check(!head_ready, "a run held by a saturated epoch is ready to free");

    // after a reset the same run frees once its epochs are idle
    $display("queue head after a reset");
    reset_unit();
    resolve_en = 1'b1;
    epoch = 2'd0;
    step(2);
    push = 1'b1;
    push_tag = 2'd3;
    push_base = 11'd72;
    push_slabs = 4'd8;
    step(1);
    push = 1'b0;
    step(60);
    check(bad == 4'd0 && epoch_idle == 4'hF, "reset did not clear the bad epochs");
    check(head_ready && head_base == 11'd72 && head_slabs == 4'd8, "an idle run is not ready to free");
    pop = 1'b1;
    step(1);
    pop = 1'b0;
    step(4);
    check(queue_empty && !head_ready, "the queue did not empty");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
