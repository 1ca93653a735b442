// Register port as of 49183fb

module reg_port (
  // register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        core_up,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_HOLD
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  port_state_t port_state;
  core_state_t core_state;
  logic        reg_reset_n;
  logic        port_live;
  logic        core_alive_n;
  logic        core_live;
  logic        core_up_seen;
  logic        core_down;
  logic        req_write;
  logic [13:0] req_word;
  logic [31:0] req_wdata;
  logic        attached;
  logic        same;
  logic        launch;
  logic        request;
  logic        request_seen;
  logic        done;
  logic        owed;
  logic        hold_write;
  logic [13:0] hold_word;
  logic [31:0] hold_wdata;
  logic [31:0] result;
  logic        core_ack;
  logic        ack_seen;
  logic        armed;
  logic [31:0] core_rdata;
  logic        ack_held;
  port_state_t port_next;
  logic        ack_next;
  logic [31:0] rdata_next;

  // synchronize both resets into clk_reg
  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive_n)
  );

  // Both reset copies assert asynchronously, so each passes two more
  // flip-flops before any logic reads it as data. Every clk_reg flip-flop
  // then sees a reset at the same edge.
  sync_2ff u_port_live_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (reg_reset_n),
    .q     (port_live)
  );

  sync_2ff u_core_live_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_alive_n),
    .q     (core_live)
  );

  // bring core state into clk_reg
  sync_2ff u_up_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_seen)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  assign core_down = !core_live || !core_up_seen;

  // master side handshake
  always_comb begin
    port_next = port_state;
    ack_next = ack_held;
    rdata_next = reg_rdata;
    case (port_state)
      PORT_IDLE: begin
        if (reg_req && core_down) begin
          ack_next = 1'b1;
          rdata_next = '0;
          port_next = PORT_HOLD;
        end else if (reg_req) begin
          port_next = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (core_down) begin
          ack_next = 1'b1;
          rdata_next = '0;
          port_next = PORT_HOLD;
        end else if (attached && done) begin
          ack_next = 1'b1;
          rdata_next = result;
          port_next = PORT_HOLD;
        end
      end
      default: begin
        if (!reg_req) begin
          ack_next = 1'b0;
          port_next = PORT_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!port_live) begin
      port_state <= PORT_IDLE;
      ack_held <= 1'b0;
      reg_rdata <= '0;
    end else begin
      port_state <= port_next;
      ack_held <= ack_next;
      reg_rdata <= rdata_next;
    end
  end

  // Mask the acknowledge with both reset copies, so that it falls as the
  // port reset asserts and never rises at an edge inside the reset. The
  // handshake only sees the reset once port_live falls, and port_live
  // rises only after ack_held has been cleared.
  assign reg_ack = ack_held && reg_reset_n && port_live;

  // take the transfer as the request is seen
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req) begin
      req_write <= reg_write;
      req_word <= reg_addr[15:2];
      req_wdata <= reg_wdata;
    end
  end

  // The crossing reads the master side's registers and reg_ack as the
  // master sees it, and runs its handshake to the end whatever the master
  // does. A write stays owed until the master has seen its reg_ack. A
  // waiting transfer that is the same write takes over its result instead
  // of running again, which is how a write repeated after a port reset
  // runs once. A read is never taken over, so a repeated read is read
  // afresh.
  assign same = owed && hold_write && req_write && hold_word == req_word && hold_wdata == req_wdata;
  assign launch = port_state == PORT_WAIT && !attached && !same && !request && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (core_down) begin
      attached <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
      owed <= 1'b0;
    end else begin
      if (port_state != PORT_WAIT) begin
        attached <= 1'b0;
      end else if (same || launch) begin
        attached <= 1'b1;
      end
      if (launch) begin
        request <= 1'b1;
        done <= 1'b0;
      end else if (request && ack_seen) begin
        request <= 1'b0;
        done <= 1'b1;
      end
      if (launch) begin
        owed <= 1'b1;
      end else if (reg_ack) begin
        owed <= 1'b0;
      end
    end
  end

  // hold the transfer while the request is high
  always_ff @(posedge clk_reg) begin
    if (launch) begin
      hold_write <= req_write;
      hold_word <= req_word;
      hold_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request && ack_seen) begin
      result <= core_rdata;
    end
  end

  // bring the request into clk
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A request still high from before a core reset is never executed, because
  // the core side acts only after it has seen the request low once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // handshake in clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && armed && core_up) begin
            access_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // take the held transfer across
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen && armed && core_up) begin
      access_write <= hold_write;
      access_word <= hold_word;
      access_wdata <= hold_wdata;
    end
  end

  // hold read data while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
