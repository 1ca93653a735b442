// Slice resolve pipeline

module slice_resolve
  import encap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic req_ready,
  input  logic [ID_BITS-1:0] req_id,
  output logic rsp_valid,
  output logic rsp_hit,
  output logic [HANDLE_BITS-1:0] rsp_handle,

  input  logic [EPOCH_BITS-1:0] epoch,
  output logic inc_valid,
  output logic [EPOCH_BITS-1:0] inc_epoch,

  input  logic [1:0] desc_we,
  input  logic [7:0] desc_row,

  output logic [1:0] macro_ce,
  output logic [1:0] macro_we,
  output logic [1:0][7:0] macro_addr,
  input  logic [1:0][DESC_WORD_BITS-1:0] macro_rdata
);

  localparam int LEN_M1_BITS = LEN_BITS - 1;

  logic accept;
  logic accepted_valid;
  logic [ID_BITS-1:0] accepted_id;
  logic [EPOCH_BITS-1:0] accepted_epoch;

  logic read_valid;
  logic read_macro;
  logic read_half;
  logic [EPOCH_BITS-1:0] read_epoch;

  logic capture_valid;
  logic capture_macro;
  logic capture_half;
  logic [EPOCH_BITS-1:0] capture_epoch;

  logic [DESC_WORD_BITS-1:0] word;
  logic [DESC_BITS-1:0] descriptor;
  logic [LEN_M1_BITS-1:0] length_m1;
  logic hit;
  logic [HANDLE_BITS-1:0] handle;

  // input register and increment event
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
      accepted_epoch <= '0;
    end else begin
      accepted_valid <= accept;
      if (accept) begin
        accepted_epoch <= epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_id <= req_id;
    end
  end

  assign inc_valid = accepted_valid;
  assign inc_epoch = accepted_epoch;

  // descriptor macro pins
  for (genvar index = 0; index < 2; index++) begin : g_macro
    assign macro_ce[index] = (accepted_valid & (accepted_id[ID_BITS-1] == 1'(index))) | desc_we[index];
    assign macro_we[index] = desc_we[index];
    assign macro_addr[index] = desc_we[index] ? desc_row : accepted_id[8:1];
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accepted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_valid) begin
      read_macro <= accepted_id[ID_BITS-1];
      read_half <= accepted_id[0];
      read_epoch <= accepted_epoch;
    end
  end

  // capture stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_macro <= read_macro;
      capture_half <= read_half;
      capture_epoch <= read_epoch;
    end
  end

  // decode the descriptor
  assign word = macro_rdata[capture_macro];
  assign descriptor = capture_half ? word[DESC_WORD_BITS-1:DESC_BITS] : word[DESC_BITS-1:0];
  assign hit = descriptor[DESC_VALID];
  assign length_m1 = descriptor[DESC_LEN_LSB +: LEN_M1_BITS] - LEN_M1_BITS'(1);

  always_comb begin
    handle = '0;
    handle[HANDLE_EPOCH_LSB +: EPOCH_BITS] = capture_epoch;
    if (hit) begin
      handle[HANDLE_LEN_LSB +: LEN_M1_BITS] = length_m1;
      handle[HANDLE_BASE_LSB +: SLAB_BITS] = descriptor[DESC_BASE_LSB +: SLAB_BITS];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
    end else begin
      rsp_valid <= capture_valid;
      if (capture_valid) begin
        rsp_hit <= hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      rsp_handle <= handle;
    end
  end

endmodule
