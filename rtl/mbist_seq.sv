// Memory test sequencer

module mbist_seq (
  input  logic        clk,
  input  logic        rst_n,

  // start request and its conditions
  input  logic        request,
  input  logic        resolve_en,
  input  logic        counts_idle,
  input  logic        drained,
  input  logic        busy,
  input  logic        init_done,
  output logic        refused,

  // controllers
  output logic        start,
  output logic        run,
  input  logic        top_done,
  input  logic [7:0]  top_fail,
  input  logic [3:0]  slice_done,
  input  logic [39:0] slice_fail,

  // reinitialization by the version manager
  output logic        reinit,
  input  logic        reinit_done,

  // status
  output logic        done,
  output logic        pass,
  output logic [47:0] fail
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_TEST,
    SEQ_REINIT,
    SEQ_FINISH
  } seq_state_t;

  // Done levels from the slices arrive through two registers and still show
  // the last run for a few cycles after a start, so they are ignored that long.
  localparam int SETTLE_CYCLES = 7;

  seq_state_t  state;
  logic [2:0]  settle;
  logic [4:0]  quiet;
  logic        allowed;
  logic        top_finished;
  logic [3:0]  slice_finished;

  // Count cycles since resolve was last enabled. An increment from a resolve
  // accepted just before the disable is still on its way to the counts for
  // up to EVENT_DRAIN_CYCLES, so a start waits that long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (resolve_en) begin
      quiet <= '0;
    end else if (quiet != 5'(encap_pkg::EVENT_DRAIN_CYCLES)) begin
      quiet <= quiet + 5'd1;
    end
  end

  assign allowed = !resolve_en && quiet == 5'(encap_pkg::EVENT_DRAIN_CYCLES) && counts_idle && drained && !busy && init_done && !run;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      settle <= '0;
      start <= 1'b0;
      run <= 1'b0;
      refused <= 1'b0;
      reinit <= 1'b0;
      top_finished <= 1'b0;
      slice_finished <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      start <= 1'b0;
      refused <= 1'b0;
      reinit <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      case (state)
        SEQ_IDLE: begin
          if (request && allowed) begin
            start <= 1'b1;
            run <= 1'b1;
            done <= 1'b0;
            fail <= '0;
            top_finished <= 1'b0;
            slice_finished <= '0;
            settle <= 3'(SETTLE_CYCLES);
            state <= SEQ_TEST;
          end else if (request) begin
            refused <= 1'b1;
          end
        end
        SEQ_TEST: begin
          if (request) begin
            refused <= 1'b1;
          end
          if (settle == 3'd0) begin
            top_finished <= top_finished || top_done;
            slice_finished <= slice_finished | slice_done;
          end
          if (top_finished && &slice_finished) begin
            fail <= {top_fail, slice_fail};
            reinit <= 1'b1;
            settle <= 3'(SETTLE_CYCLES);
            state <= SEQ_REINIT;
          end
        end
        SEQ_REINIT: begin
          if (request) begin
            refused <= 1'b1;
          end
          if (settle == 3'd0 && reinit_done) begin
            state <= SEQ_FINISH;
          end
        end
        default: begin
          if (request) begin
            refused <= 1'b1;
          end
          run <= 1'b0;
          done <= 1'b1;
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign pass = done && fail == '0;

endmodule
