// Slice broadcast port and initialization

module slice_bcast
  import encap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,

  input  logic bcast_valid,
  input  logic [BCAST_KIND_BITS-1:0] bcast_kind,
  input  logic [SLAB_BITS-1:0] bcast_addr,
  input  logic [SLAB_DATA_BITS-1:0] bcast_data,

  input  logic resolve_enable,
  input  logic mbist_run,
  input  logic mbist_start,
  input  logic mbist_busy,
  input  logic mbist_finished,

  output logic [EPOCH_BITS-1:0] epoch,
  output logic init_done,
  output logic mbist_done,
  output logic resolve_ready,
  output logic fetch_ready,

  output logic [BANKS-1:0] slab_we,
  output logic [7:0] slab_row,
  output logic [SLAB_DATA_BITS-1:0] slab_wdata,

  output logic [1:0] desc_we,
  output logic [7:0] desc_row,
  output logic [DESC_WORD_BITS-1:0] desc_wdata
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic slab_command;
  logic desc_command;
  logic epoch_command;
  logic slab_pending;
  logic desc_pending;
  logic [1:0] desc_write;
  logic [SLAB_BITS-1:0] bus_addr;
  logic [SLAB_DATA_BITS-1:0] bus_data;
  logic test_pending;
  logic test_active;
  logic fetch_open;
  logic resolve_open;
  logic clear_wait;
  logic clearing;
  logic [7:0] clear_row;

  // bus register
  assign slab_command = bcast_valid & (bcast_kind == BCAST_SLAB);
  assign desc_command = bcast_valid & (bcast_kind == BCAST_DESC);
  assign epoch_command = bcast_valid & (bcast_kind == BCAST_EPOCH);

  always_ff @(posedge clk) begin
    if (bcast_valid) begin
      bus_addr <= bcast_addr;
      bus_data <= bcast_data;
    end
  end

  // write slots
  // A command registered at edge t closes its port's ready for the cycle after t,
  // and the macro write is made at t+2, which no accepted request can reach.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slab_pending <= 1'b0;
      desc_pending <= 1'b0;
      slab_we <= '0;
      desc_write <= '0;
    end else begin
      slab_pending <= slab_command;
      desc_pending <= desc_command;
      slab_we <= slab_pending ? (BANKS'(1) << bus_addr[BANK_BITS-1:0]) : '0;
      desc_write <= desc_pending ? (2'b01 << bus_addr[8]) : 2'b00;
    end
  end

  assign slab_row = bus_addr[SLAB_BITS-1:BANK_BITS];
  assign slab_wdata = bus_data;

  // port readies
  // The test holds both ports until its own descriptor clear ends, whereas
  // fetch is served during the clear that follows a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_pending <= 1'b0;
    end else if (mbist_start) begin
      test_pending <= 1'b1;
    end else if (init_done) begin
      test_pending <= 1'b0;
    end
  end

  assign test_active = mbist_run | mbist_start | mbist_busy | test_pending;

  // The readies take the reset from the port, one cycle ahead of the
  // pipelines, so they close before the pipelines reset and need no gate
  // after the flop.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fetch_open <= 1'b0;
      resolve_open <= 1'b0;
    end else begin
      fetch_open <= ~test_active & ~slab_command;
      resolve_open <= resolve_enable & init_done & ~test_active & ~desc_command;
    end
  end

  assign fetch_ready = fetch_open;
  assign resolve_ready = resolve_open;

  // epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (mbist_start) begin
      epoch <= '0;
    end else if (epoch_command) begin
      epoch <= bcast_addr[EPOCH_BITS-1:0];
    end
  end

  // descriptor clear after reset and after the memory test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 1'b1;
      clearing <= 1'b0;
      init_done <= 1'b0;
    end else if (mbist_start) begin
      clear_wait <= 1'b1;
      clearing <= 1'b0;
      init_done <= 1'b0;
    end else if (clear_wait & ~mbist_busy) begin
      clear_wait <= 1'b0;
      clearing <= 1'b1;
    end else if (clearing & (&clear_row)) begin
      clearing <= 1'b0;
      init_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      clear_row <= clear_row + 8'd1;
    end else begin
      clear_row <= '0;
    end
  end

  assign desc_we = desc_write | {2{clearing}};
  assign desc_row = clearing ? clear_row : bus_addr[7:0];
  assign desc_wdata = clearing ? '0 : bus_data[DESC_WORD_BITS-1:0];

  // test status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else if (mbist_start) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= mbist_finished & init_done;
    end
  end

endmodule
