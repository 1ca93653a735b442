// In-flight counts and retire queue

module vm_retire #(
  parameter int COUNT_BITS = encap_pkg::COUNT_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       resolve_en,

  // count events from the four slices
  input  logic [3:0]                 inc_valid,
  input  logic [3:0][1:0]            inc_epoch,
  input  logic [3:0]                 dec_valid,
  input  logic [3:0][1:0]            dec_epoch,

  // retire queue
  input  logic [1:0]                 epoch,
  input  logic                       push,
  input  logic [1:0]                 push_tag,
  input  logic [10:0]                push_base,
  input  logic [3:0]                 push_slabs,
  input  logic                       pop,
  output logic                       head_ready,
  output logic [10:0]                head_base,
  output logic [3:0]                 head_slabs,
  output logic                       queue_empty,
  output logic [3:0]                 epoch_queued,

  // counts
  output logic [3:0][COUNT_BITS-1:0] count,
  output logic [3:0]                 bad,
  output logic [3:0]                 epoch_idle,
  output logic                       all_idle,
  output logic                       counting,
  output logic                       range_error,

  // memory test
  input  logic                       bist_sel,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_wbit,
  output logic                       bist_ones,
  output logic                       bist_zeros
);

  localparam int DRAIN_BITS = $clog2(encap_pkg::EVENT_DRAIN_CYCLES + 1);

  logic [3:0][3:0]            delta;
  logic [3:0][3:0]            tally;
  logic [3:0]                 out_of_range;

  logic [7:0]                 head;
  logic [7:0]                 tail;
  logic                       head_loaded;
  logic [1:0]                 head_tag;
  logic                       load_issued;
  logic                       load_read;
  logic                       load_captured;
  logic                       load_issue;
  logic [DRAIN_BITS-1:0]      drain;
  logic [1:0]                 distance;
  logic                       older_idle;

  logic                       ram_ce;
  logic                       ram_we;
  logic [7:0]                 ram_addr;
  logic [31:0]                ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // tally each epoch's events: increments less counted decrements
  always_comb begin
    for (int target = 0; target < 4; target++) begin
      tally[target] = 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (inc_valid[slice] && inc_epoch[slice] == 2'(target)) begin
          tally[target] = tally[target] + 4'd1;
        end
        if (counting && dec_valid[slice] && dec_epoch[slice] == 2'(target)) begin
          tally[target] = tally[target] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      delta <= '0;
    end else begin
      delta <= tally;
    end
  end

  // add with saturation at both ends
  for (genvar target = 0; target < 4; target++) begin : g_count
    logic [COUNT_BITS+1:0] sum;
    logic [COUNT_BITS-1:0] value;
    logic                  overflow;
    logic                  underflow;

    assign sum = {2'b00, value} + {{(COUNT_BITS - 2){delta[target][3]}}, delta[target]};
    assign underflow = sum[COUNT_BITS + 1];
    assign overflow = !underflow && sum[COUNT_BITS];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else if (underflow) begin
        value <= '0;
      end else if (overflow) begin
        value <= '1;
      end else begin
        value <= sum[COUNT_BITS-1:0];
      end
    end

    // A saturated epoch stays bad until core reset or the memory test, so its
    // count is never taken as drained.
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        bad[target] <= 1'b0;
        epoch_idle[target] <= 1'b0;
      end else begin
        bad[target] <= bad[target] || overflow || underflow;
        epoch_idle[target] <= value == '0 && !bad[target];
      end
    end

    assign count[target] = value;
    assign out_of_range[target] = overflow || underflow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      range_error <= 1'b0;
    end else begin
      range_error <= |out_of_range;
    end
  end

  assign all_idle = &epoch_idle;

  // count decrements from the first resolve enable
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      counting <= 1'b0;
    end else if (resolve_en) begin
      counting <= 1'b1;
    end
  end

  // move the queue pointers and load the head
  assign queue_empty = head == tail;
  assign load_issue = !push && !queue_empty && !head_loaded && !load_issued && !load_read && !load_captured;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      head_loaded <= 1'b0;
      epoch_queued <= '0;
      load_issued <= 1'b0;
      load_read <= 1'b0;
      load_captured <= 1'b0;
    end else begin
      load_issued <= load_issue;
      load_read <= load_issued;
      load_captured <= load_read;
      if (push) begin
        tail <= tail + 8'd1;
      end
      if (load_captured) begin
        head_loaded <= 1'b1;
      end
      if (pop) begin
        head <= head + 8'd1;
        head_loaded <= 1'b0;
      end
      for (int target = 0; target < 4; target++) begin
        if (push && push_tag == 2'(target)) begin
          epoch_queued[target] <= 1'b1;
        end else if (pop && head_tag == 2'(target)) begin
          epoch_queued[target] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_captured) begin
      head_base <= ram_rdata[10:0];
      head_slabs <= ram_rdata[14:11];
      head_tag <= ram_rdata[17:16];
    end
  end

  // wait for the events of the last advance
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drain <= '0;
    end else if (push) begin
      drain <= DRAIN_BITS'(encap_pkg::EVENT_DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  // The head is freed once its own epoch and every older one are idle, the
  // oldest being the one after the current epoch.
  assign distance = head_tag - epoch;

  always_comb begin
    older_idle = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      if (distance == 2'd0 || step <= int'(distance)) begin
        older_idle = older_idle && epoch_idle[2'(epoch + 2'(step))];
      end
    end
  end

  assign head_ready = head_loaded && drain == '0 && older_idle;

  // drive the queue macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= push || load_issue;
      ram_we <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ram_addr <= tail;
      ram_wdata <= {14'd0, push_tag, 1'b0, push_slabs, push_base};
    end else if (load_issue) begin
      ram_addr <= head;
    end
  end

  sram_256x32 u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .rdata       (ram_rdata),
    .rdata_ones  (bist_ones),
    .rdata_zeros (bist_zeros)
  );

endmodule
