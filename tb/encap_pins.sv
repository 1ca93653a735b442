// Testbench pins

interface encap_pins;

  import encap_pkg::*;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;

  // pipe ports
  logic resolve_req_valid [SLICES];
  logic resolve_req_ready [SLICES];
  logic [ID_BITS-1:0] resolve_req_id [SLICES];
  logic resolve_rsp_valid [SLICES];
  logic resolve_rsp_hit [SLICES];
  logic [HANDLE_BITS-1:0] resolve_rsp_handle [SLICES];
  logic fetch_req_valid [SLICES];
  logic fetch_req_ready [SLICES];
  logic fetch_req_drop [SLICES];
  logic [HANDLE_BITS-1:0] fetch_req_handle [SLICES];
  logic fetch_rsp_valid [SLICES];
  logic [LEN_BITS-1:0] fetch_rsp_length [SLICES];
  logic [TEMPLATE_BITS-1:0] fetch_rsp_template [SLICES];

  // register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // clk edge count
  int clk_edges;
  realtime first_edge_ns;
  realtime last_edge_ns;

  // core reset watch
  realtime reset_asserted_ns;
  realtime reset_phase_ns;

  // acknowledge watch
  int ack_rises;
  bit ack_watch;
  int stray_acks;
  int ack_edge;
  int acks_in_reset;

  always @(posedge clk) begin
    clk_edges++;
    last_edge_ns = $realtime;
    if (clk_edges == 1) begin
      first_edge_ns = $realtime;
    end
  end

  always @(negedge rst_n) begin
    reset_asserted_ns = $realtime;
    reset_phase_ns = $realtime - last_edge_ns;
  end

  // reg_ack seen high at a rising edge inside a register port reset
  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_ack) begin
      acks_in_reset++;
    end
  end

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_edge = clk_edges;
    if (ack_watch && !reg_req) begin
      stray_acks++;
    end
  end

endinterface
