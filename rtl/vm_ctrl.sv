// Version manager control

module vm_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // commands
  input  logic         command_start,
  input  logic [2:0]   command_op,
  input  logic [7:0]   arg_length,
  input  logic         arg_replace,
  input  logic [7:0]   arg_old_length,
  input  logic [10:0]  arg_old_base,
  input  logic [9:0]   arg_id,
  input  logic [31:0]  arg_desc,
  output logic         busy,
  output logic         wait_drain,
  output logic         init_done,
  output logic         core_up,
  output logic         no_space,
  output logic         result_valid,
  output logic [10:0]  result_base,
  output logic [1:0]   epoch,

  // memory test and slices
  input  logic         mbist_run,
  input  logic         mbist_start,
  input  logic         reinit,
  input  logic [3:0]   slice_init_done,

  // staging reads
  output logic         stage_read,
  output logic [4:0]   stage_word,
  input  logic [31:0]  stage_rdata,

  // free map
  output logic         alloc_init,
  output logic         alloc_start,
  output logic [3:0]   alloc_slabs,
  output logic         free_start,
  output logic [10:0]  free_base,
  output logic [3:0]   free_slabs,
  input  logic         alloc_done,
  input  logic         alloc_found,
  input  logic [10:0]  alloc_base,

  // master copy
  output logic         sweep_clear,
  output logic         sweep_start,
  output logic         bind_start,
  output logic         sweep_release,
  output logic [10:0]  sweep_old_base,
  output logic [10:0]  sweep_new_base,
  output logic [7:0]   sweep_new_length,
  output logic [9:0]   bind_id,
  output logic [31:0]  bind_desc,
  input  logic         sweep_done,
  input  logic         word_valid,
  input  logic [8:0]   word_addr,
  input  logic [63:0]  word_data,
  output logic         word_ready,

  // retire queue
  output logic         retire_clear,
  output logic         push,
  output logic [1:0]   push_tag,
  output logic [10:0]  push_base,
  output logic [3:0]   push_slabs,
  output logic         pop,
  input  logic         head_ready,
  input  logic [10:0]  head_base,
  input  logic [3:0]   head_slabs,
  input  logic [3:0]   epoch_idle,
  input  logic [3:0]   epoch_queued,

  // broadcast bus
  output logic         bcast_valid,
  output logic [1:0]   bcast_kind,
  output logic [10:0]  bcast_addr,
  output logic [127:0] bcast_data
);

  typedef enum logic [3:0] {
    CTRL_INIT,
    CTRL_INIT_WAIT,
    CTRL_IDLE,
    CTRL_ALLOC,
    CTRL_SLAB_READ,
    CTRL_SLAB_SEND,
    CTRL_SWEEP,
    CTRL_ADVANCE,
    CTRL_FINISH
  } ctrl_state_t;

  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_BIND = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;

  ctrl_state_t  state;
  logic         command_pending;
  logic [2:0]   op;
  logic [7:0]   length;
  logic         replace;
  logic [7:0]   old_length;
  logic [10:0]  old_base;
  logic [10:0]  base;
  logic [2:0]   slab_index;
  logic [3:0]   slab_count;
  logic [3:0]   old_slab_count;
  logic         map_cleared;
  logic         copy_cleared;
  logic         freeing;
  logic [6:0]   pace;
  logic         pace_done;
  logic [1:0]   next_epoch;
  logic         advance_ok;
  logic         advance;
  logic         free_fire;
  logic [127:0] slab_data;
  logic [2:0]   read_part;
  logic         read_valid;
  logic [1:0]   read_valid_part;
  logic         read_captured;
  logic [1:0]   captured_part;

  // size runs in slabs
  assign slab_count = 4'(({1'b0, length} + 9'd15) >> 4);
  assign old_slab_count = 4'(({1'b0, old_length} + 9'd15) >> 4);

  // pace the bus, one command in every BCAST_INTERVAL cycles
  assign pace_done = pace == 7'd0;

  // decide the epoch advance
  assign next_epoch = epoch + 2'd1;
  assign advance_ok = epoch_idle[next_epoch] && !epoch_queued[next_epoch] && !freeing;
  assign advance = state == CTRL_ADVANCE && advance_ok && pace_done;
  assign wait_drain = state == CTRL_ADVANCE && !advance_ok;

  // Runs are returned to the free map between commands and while an advance
  // waits, because that wait can end only once the queue head is freed.
  assign free_fire = head_ready && !freeing && !mbist_run
                  && ((state == CTRL_IDLE && !command_pending) || (state == CTRL_ADVANCE && !advance));

  // send sweep words as the pacing allows
  assign word_ready = state == CTRL_SWEEP && word_valid && pace_done;

  // sequence the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CTRL_INIT;
      busy <= 1'b0;
      command_pending <= 1'b0;
      init_done <= 1'b0;
      core_up <= 1'b0;
      no_space <= 1'b0;
      result_valid <= 1'b0;
      result_base <= '0;
      epoch <= '0;
      alloc_init <= 1'b0;
      alloc_start <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_start <= 1'b0;
      bind_start <= 1'b0;
      retire_clear <= 1'b0;
      push <= 1'b0;
      stage_read <= 1'b0;
      map_cleared <= 1'b0;
      copy_cleared <= 1'b0;
    end else begin
      no_space <= 1'b0;
      alloc_init <= 1'b0;
      alloc_start <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_start <= 1'b0;
      bind_start <= 1'b0;
      retire_clear <= 1'b0;
      push <= 1'b0;
      stage_read <= 1'b0;
      if (command_start) begin
        busy <= 1'b1;
        command_pending <= 1'b1;
      end
      if (reinit) begin
        init_done <= 1'b0;
        state <= CTRL_INIT;
      end else begin
        case (state)
          CTRL_INIT: begin
            alloc_init <= 1'b1;
            sweep_clear <= 1'b1;
            retire_clear <= 1'b1;
            epoch <= '0;
            map_cleared <= 1'b0;
            copy_cleared <= 1'b0;
            state <= CTRL_INIT_WAIT;
          end
          CTRL_INIT_WAIT: begin
            if (alloc_done) begin
              map_cleared <= 1'b1;
            end
            if (sweep_done) begin
              copy_cleared <= 1'b1;
            end
            if (map_cleared && copy_cleared && &slice_init_done) begin
              init_done <= 1'b1;
              core_up <= 1'b1;
              state <= CTRL_IDLE;
            end
          end
          CTRL_IDLE: begin
            if (command_pending && !freeing) begin
              command_pending <= 1'b0;
              if (op == OP_COMMIT) begin
                alloc_start <= 1'b1;
                state <= CTRL_ALLOC;
              end else if (op == OP_BIND) begin
                bind_start <= 1'b1;
                state <= CTRL_SWEEP;
              end else begin
                sweep_start <= 1'b1;
                state <= CTRL_SWEEP;
              end
            end
          end
          CTRL_ALLOC: begin
            if (alloc_done && alloc_found) begin
              base <= alloc_base;
              slab_index <= '0;
              read_part <= '0;
              state <= CTRL_SLAB_READ;
            end else if (alloc_done) begin
              no_space <= 1'b1;
              result_valid <= 1'b0;
              state <= CTRL_FINISH;
            end
          end
          CTRL_SLAB_READ: begin
            if (!read_part[2]) begin
              stage_read <= 1'b1;
              stage_word <= {slab_index, read_part[1:0]};
              read_part <= read_part + 3'd1;
            end
            if (read_captured && captured_part == 2'd3) begin
              state <= CTRL_SLAB_SEND;
            end
          end
          CTRL_SLAB_SEND: begin
            if (pace_done) begin
              slab_index <= slab_index + 3'd1;
              read_part <= '0;
              if (4'(slab_index) + 4'd1 != slab_count) begin
                state <= CTRL_SLAB_READ;
              end else if (replace) begin
                sweep_start <= 1'b1;
                state <= CTRL_SWEEP;
              end else begin
                result_valid <= 1'b1;
                result_base <= base;
                state <= CTRL_FINISH;
              end
            end
          end
          CTRL_SWEEP: begin
            if (sweep_done && op == OP_BIND) begin
              state <= CTRL_FINISH;
            end else if (sweep_done) begin
              state <= CTRL_ADVANCE;
            end
          end
          CTRL_ADVANCE: begin
            if (advance) begin
              push <= 1'b1;
              epoch <= next_epoch;
              if (op == OP_COMMIT) begin
                result_valid <= 1'b1;
                result_base <= base;
              end
              state <= CTRL_FINISH;
            end
          end
          default: begin
            busy <= 1'b0;
            state <= CTRL_IDLE;
          end
        endcase
      end
      // The memory test destroys every run, so RESULT is cleared when it
      // starts, as by a core reset. No command runs during the test.
      if (mbist_start) begin
        result_valid <= 1'b0;
        result_base <= '0;
      end
    end
  end

  // take the arguments at the start
  always_ff @(posedge clk) begin
    if (command_start) begin
      op <= command_op;
      length <= arg_length;
      replace <= arg_replace || command_op == OP_RELEASE;
      old_length <= arg_old_length;
      old_base <= arg_old_base;
      bind_id <= arg_id;
      bind_desc <= arg_desc;
    end
  end

  assign alloc_slabs = slab_count;
  assign sweep_release = op == OP_RELEASE;
  assign sweep_old_base = old_base;
  assign sweep_new_base = base;
  assign sweep_new_length = length;
  assign push_tag = epoch - 2'd1;
  assign push_base = old_base;
  assign push_slabs = old_slab_count;

  // track staging reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_valid <= stage_read;
      read_captured <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_valid_part <= stage_word[1:0];
    captured_part <= read_valid_part;
  end

  // Write each word through a constant slice. Yosys turns a variable
  // part-select into one that starts below bit 0, and Verilator reads that
  // as if it started at bit 0.
  always_ff @(posedge clk) begin
    if (read_captured) begin
      case (captured_part)
        2'd0: slab_data[31:0] <= stage_rdata;
        2'd1: slab_data[63:32] <= stage_rdata;
        2'd2: slab_data[95:64] <= stage_rdata;
        default: slab_data[127:96] <= stage_rdata;
      endcase
    end
  end

  // return queued runs to the free map
  always_ff @(posedge clk) begin
    if (!rst_n || reinit) begin
      freeing <= 1'b0;
      free_start <= 1'b0;
      pop <= 1'b0;
    end else begin
      free_start <= free_fire;
      pop <= free_fire;
      if (free_fire) begin
        freeing <= 1'b1;
      end else if (alloc_done) begin
        freeing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_fire) begin
      free_base <= head_base;
      free_slabs <= head_slabs;
    end
  end

  // drive the broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      pace <= '0;
    end else begin
      bcast_valid <= 1'b0;
      if (!pace_done) begin
        pace <= pace - 7'd1;
      end
      if ((state == CTRL_SLAB_SEND && pace_done) || word_ready || advance) begin
        bcast_valid <= 1'b1;
        pace <= 7'(encap_pkg::BCAST_INTERVAL - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CTRL_SLAB_SEND && pace_done) begin
      bcast_kind <= encap_pkg::BCAST_SLAB;
      bcast_addr <= base + 11'(slab_index);
      bcast_data <= slab_data;
    end else if (word_ready) begin
      bcast_kind <= encap_pkg::BCAST_DESC;
      bcast_addr <= {2'd0, word_addr};
      bcast_data <= {64'd0, word_data};
    end else if (advance) begin
      bcast_kind <= encap_pkg::BCAST_EPOCH;
      bcast_addr <= {9'd0, next_epoch};
      bcast_data <= '0;
    end
  end

endmodule
