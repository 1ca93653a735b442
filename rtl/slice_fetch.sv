// Slice fetch pipeline

module slice_fetch
  import encap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic req_ready,
  input  logic req_drop,
  input  logic [HANDLE_BITS-1:0] req_handle,
  output logic rsp_valid,
  output logic [LEN_BITS-1:0] rsp_length,
  output logic [TEMPLATE_BITS-1:0] rsp_template,

  output logic dec_valid,
  output logic [EPOCH_BITS-1:0] dec_epoch,

  input  logic [BANKS-1:0] slab_we,
  input  logic [7:0] slab_row,

  output logic [BANKS-1:0] bank_ce,
  output logic [BANKS-1:0] bank_we,
  output logic [BANKS-1:0][7:0] bank_addr,
  input  logic [BANKS-1:0][SLAB_DATA_BITS-1:0] bank_rdata
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LEN_M1_BITS = LEN_BITS - 1;
  localparam int BYTES = TEMPLATE_BITS / 8;

  logic accept;
  logic accepted_valid;
  logic accepted_drop;
  logic [HANDLE_BITS-1:0] accepted_handle;
  logic [BANK_BITS-1:0] first_bank;
  logic [7:0] base_row;
  logic [7:0] next_row;
  logic [BANK_BITS-1:0] last_position;
  logic [BANKS-1:0] bank_read;

  logic read_valid;
  logic read_event;
  logic [EPOCH_BITS-1:0] read_epoch;
  logic [BANK_BITS-1:0] read_first;
  logic [LEN_M1_BITS-1:0] read_length;

  logic capture_valid;
  logic [BANKS-1:0] capture_rotate;
  logic [LEN_M1_BITS-1:0] capture_length;
  logic [BANKS-1:0][SLAB_DATA_BITS-1:0] rotated;

  logic select_valid;
  logic [LEN_M1_BITS-1:0] select_length;
  logic [TEMPLATE_BITS-1:0] select_template;
  logic [BYTES-1:0] capture_keep;
  logic [BYTES-1:0] select_keep;
  logic [TEMPLATE_BITS-1:0] byte_mask;

  // input register
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_drop <= req_drop;
      accepted_handle <= req_handle;
    end
  end

  // bank rows and enables
  assign first_bank = accepted_handle[HANDLE_BASE_LSB +: BANK_BITS];
  assign base_row = accepted_handle[HANDLE_BASE_LSB + BANK_BITS +: 8];
  assign next_row = base_row + 8'd1;
  assign last_position = accepted_handle[HANDLE_EPOCH_LSB - 1 -: BANK_BITS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic wrapped;
    logic [BANK_BITS-1:0] position;
    logic [7:0] read_row;

    // Banks below the first bank hold the run's tail one row further on.
    assign {wrapped, position} = (BANK_BITS + 1)'(bank) - {1'b0, first_bank};
    assign read_row = wrapped ? next_row : base_row;
    assign bank_read[bank] = accepted_valid & ~accepted_drop & (position <= last_position);

    assign bank_ce[bank] = bank_read[bank] | slab_we[bank];
    assign bank_we[bank] = slab_we[bank];
    assign bank_addr[bank] = slab_we[bank] ? slab_row : read_row;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_event <= 1'b0;
    end else begin
      read_valid <= accepted_valid & ~accepted_drop;
      read_event <= accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_valid) begin
      read_epoch <= accepted_handle[HANDLE_EPOCH_LSB +: EPOCH_BITS];
      read_first <= first_bank;
      read_length <= accepted_handle[HANDLE_LEN_LSB +: LEN_M1_BITS];
    end
  end

  // capture stage and decrement event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_epoch <= '0;
    end else begin
      capture_valid <= read_valid;
      dec_valid <= read_event;
      if (read_event) begin
        dec_epoch <= read_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_rotate <= BANKS'(1) << read_first;
      capture_length <= read_length;
    end
  end

  // select each slab position from its bank
  always_comb begin
    for (int position = 0; position < BANKS; position++) begin
      rotated[position] = '0;
      for (int first = 0; first < BANKS; first++) begin
        rotated[position] = rotated[position] | ({SLAB_DATA_BITS{capture_rotate[first]}} & bank_rdata[(first + position) % BANKS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  // Decode the byte mask a stage ahead of its use, so that the output
  // register sees one gate after the select register.
  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      capture_keep[index] = LEN_M1_BITS'(index) <= capture_length;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      select_template <= rotated;
      select_length <= capture_length;
      select_keep <= capture_keep;
    end
  end

  // zero bytes beyond the length
  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      byte_mask[8*index +: 8] = {8{select_keep[index]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      rsp_template <= select_template & byte_mask;
      rsp_length <= {1'b0, select_length} + LEN_BITS'(1);
    end
  end

endmodule
