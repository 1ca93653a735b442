// Encapsulation table slice

module encap_slice
  import encap_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic resolve_req_valid,
  output logic resolve_req_ready,
  input  logic [ID_BITS-1:0] resolve_req_id,
  output logic resolve_rsp_valid,
  output logic resolve_rsp_hit,
  output logic [HANDLE_BITS-1:0] resolve_rsp_handle,

  input  logic fetch_req_valid,
  output logic fetch_req_ready,
  input  logic fetch_req_drop,
  input  logic [HANDLE_BITS-1:0] fetch_req_handle,
  output logic fetch_rsp_valid,
  output logic [LEN_BITS-1:0] fetch_rsp_length,
  output logic [TEMPLATE_BITS-1:0] fetch_rsp_template,

  input  logic resolve_enable,
  output logic init_done,
  input  logic bcast_valid,
  input  logic [BCAST_KIND_BITS-1:0] bcast_kind,
  input  logic [SLAB_BITS-1:0] bcast_addr,
  input  logic [SLAB_DATA_BITS-1:0] bcast_data,
  output logic inflight_inc_valid,
  output logic [EPOCH_BITS-1:0] inflight_inc_epoch,
  output logic inflight_dec_valid,
  output logic [EPOCH_BITS-1:0] inflight_dec_epoch,
  input  logic mbist_start,
  input  logic mbist_run,
  output logic mbist_done,
  output logic [SLICE_MACROS-1:0] mbist_fail
);

  localparam int DESC_MACRO = BANKS;

  logic [EPOCH_BITS-1:0] epoch;

  logic [BANKS-1:0] slab_we;
  logic [7:0] slab_row;
  logic [SLAB_DATA_BITS-1:0] slab_wdata;
  logic [1:0] desc_we;
  logic [7:0] desc_row;
  logic [DESC_WORD_BITS-1:0] desc_wdata;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [BANKS-1:0][SLAB_DATA_BITS-1:0] bank_rdata;
  logic [1:0] desc_ce;
  logic [1:0] desc_macro_we;
  logic [1:0][7:0] desc_addr;
  logic [1:0][DESC_WORD_BITS-1:0] desc_rdata;

  logic test_busy;
  logic test_finished;
  logic [SLICE_MACROS-1:0] bist_sel;
  logic [SLICE_MACROS-1:0] bist_ce;
  logic logic_rst_n;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic [SLICE_MACROS-1:0] rdata_ones;
  logic [SLICE_MACROS-1:0] rdata_zeros;

  // Scan chains are stitched after synthesis, which connects scan_in and scan_out.
  // The slice takes a synchronous reset from the top, so test_mode has no load here.
  assign scan_out = '0;

  // register the reset for the pipelines
  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  // broadcast, slots and initialization
  slice_bcast u_bcast (
    .clk(clk),
    .rst_n(logic_rst_n),
    .port_rst_n(rst_n),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_addr(bcast_addr),
    .bcast_data(bcast_data),
    .resolve_enable(resolve_enable),
    .mbist_run(mbist_run),
    .mbist_start(mbist_start),
    .mbist_busy(test_busy),
    .mbist_finished(test_finished),
    .epoch(epoch),
    .init_done(init_done),
    .mbist_done(mbist_done),
    .resolve_ready(resolve_req_ready),
    .fetch_ready(fetch_req_ready),
    .slab_we(slab_we),
    .slab_row(slab_row),
    .slab_wdata(slab_wdata),
    .desc_we(desc_we),
    .desc_row(desc_row),
    .desc_wdata(desc_wdata)
  );

  // resolve
  slice_resolve u_resolve (
    .clk(clk),
    .rst_n(logic_rst_n),
    .req_valid(resolve_req_valid),
    .req_ready(resolve_req_ready),
    .req_id(resolve_req_id),
    .rsp_valid(resolve_rsp_valid),
    .rsp_hit(resolve_rsp_hit),
    .rsp_handle(resolve_rsp_handle),
    .epoch(epoch),
    .inc_valid(inflight_inc_valid),
    .inc_epoch(inflight_inc_epoch),
    .desc_we(desc_we),
    .desc_row(desc_row),
    .macro_ce(desc_ce),
    .macro_we(desc_macro_we),
    .macro_addr(desc_addr),
    .macro_rdata(desc_rdata)
  );

  // fetch
  slice_fetch u_fetch (
    .clk(clk),
    .rst_n(logic_rst_n),
    .req_valid(fetch_req_valid),
    .req_ready(fetch_req_ready),
    .req_drop(fetch_req_drop),
    .req_handle(fetch_req_handle),
    .rsp_valid(fetch_rsp_valid),
    .rsp_length(fetch_rsp_length),
    .rsp_template(fetch_rsp_template),
    .dec_valid(inflight_dec_valid),
    .dec_epoch(inflight_dec_epoch),
    .slab_we(slab_we),
    .slab_row(slab_row),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_rdata(bank_rdata)
  );

  // memory test
  mbist_ctrl #(
    .MACROS(SLICE_MACROS)
  ) u_mbist (
    .clk(clk),
    .rst_n(logic_rst_n),
    .start(mbist_start),
    .busy(test_busy),
    .done(test_finished),
    .fail(mbist_fail),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wbit(bist_wbit),
    .rdata_ones(rdata_ones),
    .rdata_zeros(rdata_zeros)
  );

  // slab banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(slab_wdata),
      .bist_sel(bist_sel[bank]),
      .bist_ce(bist_ce[bank]),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wbit(bist_wbit),
      .rdata(bank_rdata[bank]),
      .rdata_ones(rdata_ones[bank]),
      .rdata_zeros(rdata_zeros[bank])
    );
  end

  // descriptor macros
  for (genvar index = 0; index < 2; index++) begin : g_desc
    sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(desc_ce[index]),
      .we(desc_macro_we[index]),
      .addr(desc_addr[index]),
      .wdata(desc_wdata),
      .bist_sel(bist_sel[DESC_MACRO + index]),
      .bist_ce(bist_ce[DESC_MACRO + index]),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wbit(bist_wbit),
      .rdata(desc_rdata[index]),
      .rdata_ones(rdata_ones[DESC_MACRO + index]),
      .rdata_zeros(rdata_zeros[DESC_MACRO + index])
    );
  end

endmodule
