// March C- memory test controller

module mbist_ctrl #(
  parameter int MACROS = 10,
  parameter int PARALLEL = encap_pkg::MBIST_PARALLEL,
  parameter logic [MACROS-1:0] SHORT = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic [MACROS-1:0] fail,
  output logic [MACROS-1:0] bist_sel,
  output logic [MACROS-1:0] bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_wbit,
  input  logic [MACROS-1:0] rdata_ones,
  input  logic [MACROS-1:0] rdata_zeros
);

  localparam int GROUPS = (MACROS + PARALLEL - 1) / PARALLEL;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SLOTS = GROUPS * PARALLEL;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // groups made only of 32-row macros
  function automatic logic [GROUPS-1:0] short_groups();
    logic [GROUPS-1:0] result;
    for (int group = 0; group < GROUPS; group++) begin
      result[group] = 1'b1;
      for (int lane = 0; lane < PARALLEL; lane++) begin
        if (group * PARALLEL + lane < MACROS) begin
          if (!SHORT[group * PARALLEL + lane]) begin
            result[group] = 1'b0;
          end
        end
      end
    end
    return result;
  endfunction

  localparam logic [GROUPS-1:0] GROUP_SHORT = short_groups();

  logic running;
  logic [2:0] element;
  logic second;
  logic [7:0] count;
  logic [GROUP_BITS-1:0] group;

  logic [7:0] last_count;
  logic two_ops;
  logic descending;
  logic is_write;
  logic data_bit;
  logic [7:0] address;
  logic [SLOTS-1:0] slot_enable;

  logic [PARALLEL-1:0] lane_read;

  logic op_valid;
  logic [MACROS-1:0] op_ce;
  logic [GROUP_BITS-1:0] op_group;
  logic [PARALLEL-1:0] op_read;

  logic check_valid;
  logic [PARALLEL-1:0] check_read;
  logic check_expect;
  logic [GROUP_BITS-1:0] check_group;

  logic compare_valid;
  logic [PARALLEL-1:0] compare_read;
  logic compare_expect;
  logic [GROUP_BITS-1:0] compare_group;

  logic [SLOTS-1:0] ones_slots;
  logic [SLOTS-1:0] zeros_slots;
  logic [PARALLEL-1:0] lane_ones;
  logic [PARALLEL-1:0] lane_zeros;
  logic [PARALLEL-1:0] lane_error;
  logic [MACROS-1:0] slot_error;

  // current operation
  assign last_count = GROUP_SHORT[group] ? 8'd31 : 8'd255;
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign is_write = (element == 3'd0) | (two_ops & second);
  assign address = descending ? (count ^ last_count) : count;

  // Elements 1 and 3 read zeros and write ones, elements 2 and 4 the reverse.
  assign data_bit = two_ops & (element[0] ~^ second);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int SLOT_GROUP = slot / PARALLEL;

    if (slot < MACROS) begin : g_macro
      logic in_range;

      // 32-row macros sit out the upper addresses
      assign in_range = !SHORT[slot] || (address[7:5] == 3'd0);
      assign slot_enable[slot] = running & (group == GROUP_BITS'(SLOT_GROUP)) & in_range;
    end else begin : g_empty
      assign slot_enable[slot] = 1'b0;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
      group <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      count <= '0;
      group <= '0;
    end else if (running) begin
      if (two_ops & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (count != last_count) begin
          count <= count + 8'd1;
        end else begin
          count <= '0;
          if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
          end else begin
            element <= '0;
            if (group == GROUP_BITS'(GROUPS - 1)) begin
              running <= 1'b0;
            end else begin
              group <= group + GROUP_BITS'(1);
            end
          end
        end
      end
    end
  end

  // lanes read this cycle
  always_comb begin
    for (int lane = 0; lane < PARALLEL; lane++) begin
      lane_read[lane] = 1'b0;
      for (int member = 0; member < GROUPS; member++) begin
        lane_read[lane] = lane_read[lane] | slot_enable[member * PARALLEL + lane];
      end
      lane_read[lane] = lane_read[lane] & ~is_write;
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_ce <= '0;
      op_read <= '0;
      bist_we <= 1'b0;
      bist_wbit <= 1'b0;
    end else begin
      op_valid <= running;
      op_ce <= slot_enable[MACROS-1:0];
      op_read <= lane_read;
      bist_we <= running & is_write;
      bist_wbit <= data_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_addr <= address;
      op_group <= group;
    end
  end

  assign bist_sel = {MACROS{op_valid}};
  assign bist_ce = op_ce;

  // Compare two edges after the macro samples a read, once the wrapper has captured it.
  // A start flushes the compare stages so that a restarted test reports only its own reads.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= 1'b0;
      check_read <= '0;
      compare_valid <= 1'b0;
      compare_read <= '0;
    end else begin
      check_valid <= op_valid;
      check_read <= op_read;
      compare_valid <= check_valid;
      compare_read <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      check_expect <= bist_wbit;
      check_group <= op_group;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      compare_expect <= check_expect;
      compare_group <= check_group;
    end
  end

  // lane compare
  assign ones_slots = SLOTS'(rdata_ones);
  assign zeros_slots = SLOTS'(rdata_zeros);

  always_comb begin
    for (int lane = 0; lane < PARALLEL; lane++) begin
      lane_ones[lane] = 1'b1;
      lane_zeros[lane] = 1'b1;
      for (int member = 0; member < GROUPS; member++) begin
        if (compare_group == GROUP_BITS'(member)) begin
          lane_ones[lane] = ones_slots[member * PARALLEL + lane];
          lane_zeros[lane] = zeros_slots[member * PARALLEL + lane];
        end
      end
      lane_error[lane] = compare_read[lane] & (compare_expect ? ~lane_ones[lane] : ~lane_zeros[lane]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < MACROS; slot++) begin
      slot_error[slot] = lane_error[slot % PARALLEL] & (compare_group == GROUP_BITS'(slot / PARALLEL));
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      fail <= fail | slot_error;
      if (busy & ~running & ~op_valid & ~check_valid & ~compare_valid) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
