// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wbit,
  output logic [31:0] rdata,
  output logic rdata_ones,
  output logic rdata_zeros
);

  logic test_select;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic read_pending;

  // test muxes
  // Scan enable joins the select and clears the test-side enable, so the macro
  // stays idle during shift and the functional path still passes one mux.
  assign test_select = bist_sel | scan_en;
  assign ram_ce = test_select ? (bist_ce & ~scan_en) : ce;
  assign ram_we = test_select ? bist_we : we;
  assign ram_addr = test_select ? bist_addr : addr;
  assign ram_wdata = test_select ? {32{bist_wbit}} : wdata;

  fakeram7_256x32 u_ram (
    .rd_out(ram_rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

  // capture read data
  always_ff @(posedge clk) begin
    read_pending <= ram_ce & ~ram_we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

  // test compare taps
  assign rdata_ones = &rdata;
  assign rdata_zeros = ~|rdata;

endmodule
