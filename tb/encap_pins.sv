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

  // master's sample of the register port
  int reg_edges;
  realtime reg_edge_ns;
  bit ack_seen;
  logic [31:0] rdata_seen;
  int ack_rise_edge;

  // reg_ack pin watch
  int ack_changes;
  int ack_changes_off_edge;
  realtime ack_first_off_edge_ns;
  int reg_resets;
  int reg_reset_edges;
  int reset_ack_edges_allowed;
  int acks_late_in_reset;
  realtime ack_first_late_ns;
  int ack_reset_edges_max;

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

  // Sample reg_ack and reg_rdata as the master's flip-flops do. The port
  // updates them in the time step of the edge, so the nonblocking copy
  // takes the value from before the edge.
  always @(posedge clk_reg) begin
    ack_seen <= reg_ack;
    rdata_seen <= reg_rdata;
  end

  // Count clk_reg edges, and those in a port reset at which reg_ack was
  // high. reg_ack still holds its value from before the edge here.
  always @(posedge clk_reg) begin
    reg_edges++;
    reg_edge_ns = $realtime;
    if (!rst_reg_n) begin
      reg_reset_edges++;
      if (reg_reset_edges == 1) begin
        reg_resets++;
      end
      if (reg_ack && reg_reset_edges > ack_reset_edges_max) begin
        ack_reset_edges_max = reg_reset_edges;
      end
      if (reg_ack && reg_reset_edges > reset_ack_edges_allowed) begin
        acks_late_in_reset++;
        if (acks_late_in_reset == 1) begin
          ack_first_late_ns = $realtime;
        end
      end
    end else begin
      reg_reset_edges = 0;
    end
  end

  // reg_ack changes only in the time step of a clk_reg rising edge
  always @(reg_ack) begin
    ack_changes++;
    if (reg_edges > 0 && $realtime != reg_edge_ns) begin
      ack_changes_off_edge++;
      if (ack_changes_off_edge == 1) begin
        ack_first_off_edge_ns = $realtime;
      end
    end
  end

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_edge = clk_edges;
    ack_rise_edge = reg_edges;
    if (ack_watch && !reg_req) begin
      stray_acks++;
    end
  end

endinterface
