// Encapsulation template table as of 49183fb

module encap_table (
  // clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // pipe 0
  input  logic          resolve0_req_valid,
  output logic          resolve0_req_ready,
  input  logic [9:0]    resolve0_req_id,
  output logic          resolve0_rsp_valid,
  output logic          resolve0_rsp_hit,
  output logic [19:0]   resolve0_rsp_handle,
  input  logic          fetch0_req_valid,
  output logic          fetch0_req_ready,
  input  logic          fetch0_req_drop,
  input  logic [19:0]   fetch0_req_handle,
  output logic          fetch0_rsp_valid,
  output logic [7:0]    fetch0_rsp_length,
  output logic [1023:0] fetch0_rsp_template,

  // pipe 1
  input  logic          resolve1_req_valid,
  output logic          resolve1_req_ready,
  input  logic [9:0]    resolve1_req_id,
  output logic          resolve1_rsp_valid,
  output logic          resolve1_rsp_hit,
  output logic [19:0]   resolve1_rsp_handle,
  input  logic          fetch1_req_valid,
  output logic          fetch1_req_ready,
  input  logic          fetch1_req_drop,
  input  logic [19:0]   fetch1_req_handle,
  output logic          fetch1_rsp_valid,
  output logic [7:0]    fetch1_rsp_length,
  output logic [1023:0] fetch1_rsp_template,

  // pipe 2
  input  logic          resolve2_req_valid,
  output logic          resolve2_req_ready,
  input  logic [9:0]    resolve2_req_id,
  output logic          resolve2_rsp_valid,
  output logic          resolve2_rsp_hit,
  output logic [19:0]   resolve2_rsp_handle,
  input  logic          fetch2_req_valid,
  output logic          fetch2_req_ready,
  input  logic          fetch2_req_drop,
  input  logic [19:0]   fetch2_req_handle,
  output logic          fetch2_rsp_valid,
  output logic [7:0]    fetch2_rsp_length,
  output logic [1023:0] fetch2_rsp_template,

  // pipe 3
  input  logic          resolve3_req_valid,
  output logic          resolve3_req_ready,
  input  logic [9:0]    resolve3_req_id,
  output logic          resolve3_rsp_valid,
  output logic          resolve3_rsp_hit,
  output logic [19:0]   resolve3_rsp_handle,
  input  logic          fetch3_req_valid,
  output logic          fetch3_req_ready,
  input  logic          fetch3_req_drop,
  input  logic [19:0]   fetch3_req_handle,
  output logic          fetch3_rsp_valid,
  output logic [7:0]    fetch3_rsp_length,
  output logic [1023:0] fetch3_rsp_template
);

  // core reset
  logic                    core_reset_sync_n;
  logic                    core_reset_stage_n;
  logic                    core_rst_n;

  // slice boundary
  logic [3:0]              slice_rst_n;
  logic [3:0]              slice_bcast_valid;
  logic [3:0][1:0]         slice_bcast_kind;
  logic [3:0][10:0]        slice_bcast_addr;
  logic [3:0][127:0]       slice_bcast_data;
  logic [3:0]              slice_mbist_start;
  logic [3:0]              slice_mbist_run;
  logic [3:0]              slice_resolve_enable;
  logic [3:0]              slice_inc_valid;
  logic [3:0][1:0]         slice_inc_epoch;
  logic [3:0]              slice_dec_valid;
  logic [3:0][1:0]         slice_dec_epoch;
  logic [3:0]              slice_init_done_out;
  logic [3:0]              slice_mbist_done_out;
  logic [3:0][9:0]         slice_mbist_fail_out;
  logic [3:0]              inc_valid;
  logic [3:0][1:0]         inc_epoch;
  logic [3:0]              dec_valid;
  logic [3:0][1:0]         dec_epoch;
  logic [3:0]              slice_init_done;
  logic [3:0]              slice_mbist_done;
  logic [3:0][9:0]         slice_mbist_fail;
  logic [4:0][7:0]         chain;

  // register access
  logic                    access_valid;
  logic                    access_write;
  logic [13:0]             access_word;
  logic [31:0]             access_wdata;
  logic                    access_done;
  logic [31:0]             access_rdata;

  // control and state
  logic                    resolve_en;
  logic                    drained;
  logic                    resolve_enable;
  logic                    command_start;
  logic [2:0]              command_op;
  logic [7:0]              arg_length;
  logic                    arg_replace;
  logic [7:0]              arg_old_length;
  logic [10:0]             arg_old_base;
  logic [9:0]              arg_id;
  logic [31:0]             arg_desc;
  logic                    busy;
  logic                    wait_drain;
  logic                    init_done;
  logic                    core_up;
  logic                    no_space;
  logic                    result_valid;
  logic [10:0]             result_base;
  logic [1:0]              epoch;

  // staging reads
  logic                    stage_read;
  logic [4:0]              stage_word;
  logic [31:0]             stage_rdata;

  // free map
  logic                    alloc_init;
  logic                    alloc_start;
  logic [3:0]              alloc_slabs;
  logic                    free_start;
  logic [10:0]             free_base;
  logic [3:0]              free_slabs;
  logic                    alloc_done;
  logic                    alloc_found;
  logic [10:0]             alloc_base;

  // master copy
  logic                    sweep_clear;
  logic                    sweep_start;
  logic                    bind_start;
  logic                    sweep_release;
  logic [10:0]             sweep_old_base;
  logic [10:0]             sweep_new_base;
  logic [7:0]              sweep_new_length;
  logic [9:0]              bind_id;
  logic [31:0]             bind_desc;
  logic                    sweep_done;
  logic                    word_valid;
  logic [8:0]              word_addr;
  logic [63:0]             word_data;
  logic                    word_ready;

  // retire queue and counts
  logic                    retire_clear;
  logic                    push;
  logic [1:0]              push_tag;
  logic [10:0]             push_base;
  logic [3:0]              push_slabs;
  logic                    pop;
  logic                    head_ready;
  logic [10:0]             head_base;
  logic [3:0]              head_slabs;
  logic                    queue_empty;
  logic [3:0]              epoch_queued;
  logic [3:0][31:0]        count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              bad;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              epoch_idle;
  logic                    counts_idle;
  logic                    counting;
  logic                    range_error;

  // broadcast bus
  logic                    bcast_valid;
  logic [1:0]              bcast_kind;
  logic [10:0]             bcast_addr;
  logic [127:0]            bcast_data;

  // memory test
  logic                    mbist_request;
  logic                    mbist_refused;
  logic                    mbist_start;
  logic                    mbist_run;
  logic                    mbist_reinit;
  logic                    mbist_done;
  logic                    mbist_pass;
  logic [47:0]             mbist_fail;
  logic                    top_mbist_busy;
  logic                    top_mbist_done;
  logic [7:0]              top_mbist_fail;
  logic [7:0]              bist_sel;
  logic [7:0]              bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic                    bist_wbit;
  logic [7:0]              bist_ones;
  logic [7:0]              bist_zeros;

  // synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // The top units get their reset through as many registers as the slices,
  // whose last stage sits in each bcast_pipe.
  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_stage_n;
  end

  // register port
  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_reset_n (rst_n),
    .test_mode    (test_mode),
    .core_up      (core_up),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // register map and staging buffer
  reg_block u_reg_block (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .init_done       (init_done),
    .busy            (busy),
    .wait_drain      (wait_drain),
    .epoch           (epoch),
    .no_space        (no_space),
    .result_valid    (result_valid),
    .result_base     (result_base),
    .counting        (counting),
    .queue_empty     (queue_empty),
    .count           (count),
    .range_error     (range_error),
    .mbist_running   (mbist_run),
    .mbist_start     (mbist_start),
    .mbist_refused   (mbist_refused),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail      (mbist_fail),
    .mbist_request   (mbist_request),
    .resolve_en      (resolve_en),
    .drained         (drained),
    .resolve_enable  (resolve_enable),
    .command_start   (command_start),
    .command_op      (command_op),
    .arg_length      (arg_length),
    .arg_replace     (arg_replace),
    .arg_old_length  (arg_old_length),
    .arg_old_base    (arg_old_base),
    .arg_id          (arg_id),
    .arg_desc        (arg_desc),
    .stage_read      (stage_read),
    .stage_read_word (stage_word),
    .stage_rdata     (stage_rdata),
    .bist_sel        (bist_sel[0]),
    .bist_ce         (bist_ce[0]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr[4:0]),
    .bist_wbit       (bist_wbit),
    .bist_ones       (bist_ones[0]),
    .bist_zeros      (bist_zeros[0])
  );

  // version manager
  vm_ctrl u_vm_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_start    (command_start),
    .command_op       (command_op),
    .arg_length       (arg_length),
    .arg_replace      (arg_replace),
    .arg_old_length   (arg_old_length),
    .arg_old_base     (arg_old_base),
    .arg_id           (arg_id),
    .arg_desc         (arg_desc),
    .busy             (busy),
    .wait_drain       (wait_drain),
    .init_done        (init_done),
    .core_up          (core_up),
    .no_space         (no_space),
    .result_valid     (result_valid),
    .result_base      (result_base),
    .epoch            (epoch),
    .mbist_run        (mbist_run),
    .mbist_start      (mbist_start),
    .reinit           (mbist_reinit),
    .slice_init_done  (slice_init_done),
    .stage_read       (stage_read),
    .stage_word       (stage_word),
    .stage_rdata      (stage_rdata),
    .alloc_init       (alloc_init),
    .alloc_start      (alloc_start),
    .alloc_slabs      (alloc_slabs),
    .free_start       (free_start),
    .free_base        (free_base),
    .free_slabs       (free_slabs),
    .alloc_done       (alloc_done),
    .alloc_found      (alloc_found),
    .alloc_base       (alloc_base),
    .sweep_clear      (sweep_clear),
    .sweep_start      (sweep_start),
    .bind_start       (bind_start),
    .sweep_release    (sweep_release),
    .sweep_old_base   (sweep_old_base),
    .sweep_new_base   (sweep_new_base),
    .sweep_new_length (sweep_new_length),
    .bind_id          (bind_id),
    .bind_desc        (bind_desc),
    .sweep_done       (sweep_done),
    .word_valid       (word_valid),
    .word_addr        (word_addr),
    .word_data        (word_data),
    .word_ready       (word_ready),
    .retire_clear     (retire_clear),
    .push             (push),
    .push_tag         (push_tag),
    .push_base        (push_base),
    .push_slabs       (push_slabs),
    .pop              (pop),
    .head_ready       (head_ready),
    .head_base        (head_base),
    .head_slabs       (head_slabs),
    .epoch_idle       (epoch_idle),
    .epoch_queued     (epoch_queued),
    .bcast_valid      (bcast_valid),
    .bcast_kind       (bcast_kind),
    .bcast_addr       (bcast_addr),
    .bcast_data       (bcast_data)
  );

  vm_alloc u_vm_alloc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init        (alloc_init),
    .alloc       (alloc_start),
    .alloc_slabs (alloc_slabs),
    .free        (free_start),
    .free_base   (free_base),
    .free_slabs  (free_slabs),
    .done        (alloc_done),
    .found       (alloc_found),
    .base        (alloc_base),
    .bist_sel    (bist_sel[2:1]),
    .bist_ce     (bist_ce[2:1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[4:0]),
    .bist_wbit   (bist_wbit),
    .bist_ones   (bist_ones[2:1]),
    .bist_zeros  (bist_zeros[2:1])
  );

  vm_sweep u_vm_sweep (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start_clear (sweep_clear),
    .start_bind  (bind_start),
    .bind_id     (bind_id),
    .bind_desc   (bind_desc),
    .start_sweep (sweep_start),
    .release_run (sweep_release),
    .old_base    (sweep_old_base),
    .new_base    (sweep_new_base),
    .new_length  (sweep_new_length),
    .done        (sweep_done),
    .word_valid  (word_valid),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .bist_sel    (bist_sel[6:3]),
    .bist_ce     (bist_ce[6:3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_ones   (bist_ones[6:3]),
    .bist_zeros  (bist_zeros[6:3])
  );

  vm_retire u_vm_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (retire_clear),
    .resolve_en   (resolve_enable),
    .inc_valid    (inc_valid),
    .inc_epoch    (inc_epoch),
    .dec_valid    (dec_valid),
    .dec_epoch    (dec_epoch),
    .epoch        (epoch),
    .push         (push),
    .push_tag     (push_tag),
    .push_base    (push_base),
    .push_slabs   (push_slabs),
    .pop          (pop),
    .head_ready   (head_ready),
    .head_base    (head_base),
    .head_slabs   (head_slabs),
    .queue_empty  (queue_empty),
    .epoch_queued (epoch_queued),
    .count        (count),
    .bad          (bad),
    .epoch_idle   (epoch_idle),
    .all_idle     (counts_idle),
    .counting     (counting),
    .range_error  (range_error),
    .bist_sel     (bist_sel[7]),
    .bist_ce      (bist_ce[7]),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_ones    (bist_ones[7]),
    .bist_zeros   (bist_zeros[7])
  );

  // test the top macros: staging, free map, master copy, queue
  mbist_ctrl #(
    .MACROS (8),
    .SHORT  (8'b0000_0111)
  ) u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (mbist_start),
    .busy        (top_mbist_busy),
    .done        (top_mbist_done),
    .fail        (top_mbist_fail),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .rdata_ones  (bist_ones),
    .rdata_zeros (bist_zeros)
  );

  mbist_seq u_mbist_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (mbist_request),
    .resolve_en  (resolve_en),
    .counts_idle (counts_idle),
    .drained     (drained),
    .busy        (busy),
    .init_done   (init_done),
    .refused     (mbist_refused),
    .start       (mbist_start),
    .run         (mbist_run),
    .top_done    (top_mbist_done && !top_mbist_busy),
    .top_fail    (top_mbist_fail),
    .slice_done  (slice_mbist_done),
    .slice_fail  (slice_mbist_fail),
    .reinit      (mbist_reinit),
    .reinit_done (init_done),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail        (mbist_fail)
  );

  // register each slice's boundary
  for (genvar slice = 0; slice < 4; slice++) begin : g_pipe
    bcast_pipe u_bcast_pipe (
      .clk                   (clk),
      .rst_n_in              (core_reset_stage_n),
      .bcast_valid_in        (bcast_valid),
      .bcast_kind_in         (bcast_kind),
      .bcast_addr_in         (bcast_addr),
      .bcast_data_in         (bcast_data),
      .mbist_start_in        (mbist_start),
      .mbist_run_in          (mbist_run),
      .resolve_enable_in     (resolve_enable),
      .slice_rst_n           (slice_rst_n[slice]),
      .bcast_valid           (slice_bcast_valid[slice]),
      .bcast_kind            (slice_bcast_kind[slice]),
      .bcast_addr            (slice_bcast_addr[slice]),
      .bcast_data            (slice_bcast_data[slice]),
      .mbist_start           (slice_mbist_start[slice]),
      .mbist_run             (slice_mbist_run[slice]),
      .resolve_enable        (slice_resolve_enable[slice]),
      .inflight_inc_valid_in (slice_inc_valid[slice]),
      .inflight_inc_epoch_in (slice_inc_epoch[slice]),
      .inflight_dec_valid_in (slice_dec_valid[slice]),
      .inflight_dec_epoch_in (slice_dec_epoch[slice]),
      .init_done_in          (slice_init_done_out[slice]),
      .mbist_done_in         (slice_mbist_done_out[slice]),
      .mbist_fail_in         (slice_mbist_fail_out[slice]),
      .inflight_inc_valid    (inc_valid[slice]),
      .inflight_inc_epoch    (inc_epoch[slice]),
      .inflight_dec_valid    (dec_valid[slice]),
      .inflight_dec_epoch    (dec_epoch[slice]),
      .init_done             (slice_init_done[slice]),
      .mbist_done            (slice_mbist_done[slice]),
      .mbist_fail            (slice_mbist_fail[slice])
    );
  end

  // Slice chains run west to east. The flow stitches the top's own chains 8 and 9.
  // The through-slice chains take their inputs only while scan_en is high and
  // show their outputs only in test mode, so in the functional and memory
  // test modes their inputs and outputs stay low and carry no path across
  // the die. The outputs follow test_mode, which stays high for the whole
  // test, so that no path runs from scan_en to a scan output.
  assign chain[0] = scan_in[7:0] & {8{scan_en}};
  assign scan_out[7:0] = chain[4] & {8{test_mode}};
  assign scan_out[9:8] = 2'b00;

  // place the slices
  encap_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (chain[0]),
    .scan_out           (chain[1]),
    .resolve_enable     (slice_resolve_enable[0]),
    .init_done          (slice_init_done_out[0]),
    .bcast_valid        (slice_bcast_valid[0]),
    .bcast_kind         (slice_bcast_kind[0]),
    .bcast_addr         (slice_bcast_addr[0]),
    .bcast_data         (slice_bcast_data[0]),
    .inflight_inc_valid (slice_inc_valid[0]),
    .inflight_inc_epoch (slice_inc_epoch[0]),
    .inflight_dec_valid (slice_dec_valid[0]),
    .inflight_dec_epoch (slice_dec_epoch[0]),
    .mbist_start        (slice_mbist_start[0]),
    .mbist_run          (slice_mbist_run[0]),
    .mbist_done         (slice_mbist_done_out[0]),
    .mbist_fail         (slice_mbist_fail_out[0]),
    .resolve_req_valid  (resolve0_req_valid),
    .resolve_req_ready  (resolve0_req_ready),
    .resolve_req_id     (resolve0_req_id),
    .resolve_rsp_valid  (resolve0_rsp_valid),
    .resolve_rsp_hit    (resolve0_rsp_hit),
    .resolve_rsp_handle (resolve0_rsp_handle),
    .fetch_req_valid    (fetch0_req_valid),
    .fetch_req_ready    (fetch0_req_ready),
    .fetch_req_drop     (fetch0_req_drop),
    .fetch_req_handle   (fetch0_req_handle),
    .fetch_rsp_valid    (fetch0_rsp_valid),
    .fetch_rsp_length   (fetch0_rsp_length),
    .fetch_rsp_template (fetch0_rsp_template)
  );

  encap_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (chain[1]),
    .scan_out           (chain[2]),
    .resolve_enable     (slice_resolve_enable[1]),
    .init_done          (slice_init_done_out[1]),
    .bcast_valid        (slice_bcast_valid[1]),
    .bcast_kind         (slice_bcast_kind[1]),
    .bcast_addr         (slice_bcast_addr[1]),
    .bcast_data         (slice_bcast_data[1]),
    .inflight_inc_valid (slice_inc_valid[1]),
    .inflight_inc_epoch (slice_inc_epoch[1]),
    .inflight_dec_valid (slice_dec_valid[1]),
    .inflight_dec_epoch (slice_dec_epoch[1]),
    .mbist_start        (slice_mbist_start[1]),
    .mbist_run          (slice_mbist_run[1]),
    .mbist_done         (slice_mbist_done_out[1]),
    .mbist_fail         (slice_mbist_fail_out[1]),
    .resolve_req_valid  (resolve1_req_valid),
    .resolve_req_ready  (resolve1_req_ready),
    .resolve_req_id     (resolve1_req_id),
    .resolve_rsp_valid  (resolve1_rsp_valid),
    .resolve_rsp_hit    (resolve1_rsp_hit),
    .resolve_rsp_handle (resolve1_rsp_handle),
    .fetch_req_valid    (fetch1_req_valid),
    .fetch_req_ready    (fetch1_req_ready),
    .fetch_req_drop     (fetch1_req_drop),
    .fetch_req_handle   (fetch1_req_handle),
    .fetch_rsp_valid    (fetch1_rsp_valid),
    .fetch_rsp_length   (fetch1_rsp_length),
    .fetch_rsp_template (fetch1_rsp_template)
  );

  encap_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (chain[2]),
    .scan_out           (chain[3]),
    .resolve_enable     (slice_resolve_enable[2]),
    .init_done          (slice_init_done_out[2]),
    .bcast_valid        (slice_bcast_valid[2]),
    .bcast_kind         (slice_bcast_kind[2]),
    .bcast_addr         (slice_bcast_addr[2]),
    .bcast_data         (slice_bcast_data[2]),
    .inflight_inc_valid (slice_inc_valid[2]),
    .inflight_inc_epoch (slice_inc_epoch[2]),
    .inflight_dec_valid (slice_dec_valid[2]),
    .inflight_dec_epoch (slice_dec_epoch[2]),
    .mbist_start        (slice_mbist_start[2]),
    .mbist_run          (slice_mbist_run[2]),
    .mbist_done         (slice_mbist_done_out[2]),
    .mbist_fail         (slice_mbist_fail_out[2]),
    .resolve_req_valid  (resolve2_req_valid),
    .resolve_req_ready  (resolve2_req_ready),
    .resolve_req_id     (resolve2_req_id),
    .resolve_rsp_valid  (resolve2_rsp_valid),
    .resolve_rsp_hit    (resolve2_rsp_hit),
    .resolve_rsp_handle (resolve2_rsp_handle),
    .fetch_req_valid    (fetch2_req_valid),
    .fetch_req_ready    (fetch2_req_ready),
    .fetch_req_drop     (fetch2_req_drop),
    .fetch_req_handle   (fetch2_req_handle),
    .fetch_rsp_valid    (fetch2_rsp_valid),
    .fetch_rsp_length   (fetch2_rsp_length),
    .fetch_rsp_template (fetch2_rsp_template)
  );

  encap_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (chain[3]),
    .scan_out           (chain[4]),
    .resolve_enable     (slice_resolve_enable[3]),
    .init_done          (slice_init_done_out[3]),
    .bcast_valid        (slice_bcast_valid[3]),
    .bcast_kind         (slice_bcast_kind[3]),
    .bcast_addr         (slice_bcast_addr[3]),
    .bcast_data         (slice_bcast_data[3]),
    .inflight_inc_valid (slice_inc_valid[3]),
    .inflight_inc_epoch (slice_inc_epoch[3]),
    .inflight_dec_valid (slice_dec_valid[3]),
    .inflight_dec_epoch (slice_dec_epoch[3]),
    .mbist_start        (slice_mbist_start[3]),
    .mbist_run          (slice_mbist_run[3]),
    .mbist_done         (slice_mbist_done_out[3]),
    .mbist_fail         (slice_mbist_fail_out[3]),
    .resolve_req_valid  (resolve3_req_valid),
    .resolve_req_ready  (resolve3_req_ready),
    .resolve_req_id     (resolve3_req_id),
    .resolve_rsp_valid  (resolve3_rsp_valid),
    .resolve_rsp_hit    (resolve3_rsp_hit),
    .resolve_rsp_handle (resolve3_rsp_handle),
    .fetch_req_valid    (fetch3_req_valid),
    .fetch_req_ready    (fetch3_req_ready),
    .fetch_req_drop     (fetch3_req_drop),
    .fetch_req_handle   (fetch3_req_handle),
    .fetch_rsp_valid    (fetch3_rsp_valid),
    .fetch_rsp_length   (fetch3_rsp_length),
    .fetch_rsp_template (fetch3_rsp_template)
  );

endmodule
