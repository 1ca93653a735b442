// Register map

module reg_block (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register access
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [13:0]       access_word,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  // version manager state
  input  logic              init_done,
  input  logic              busy,
  input  logic              wait_drain,
  input  logic [1:0]        epoch,
  input  logic              no_space,
  input  logic              result_valid,
  input  logic [10:0]       result_base,

  // in-flight counts and retire queue
  input  logic              counting,
  input  logic              queue_empty,
  input  logic [3:0][31:0]  count,
  input  logic              range_error,

  // memory test
  input  logic              mbist_running,
  input  logic              mbist_start,
  input  logic              mbist_refused,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic [47:0]       mbist_fail,
  output logic              mbist_request,

  // control
  output logic              resolve_en,
  output logic              drained,
  output logic              resolve_enable,
  output logic              command_start,
  output logic [2:0]        command_op,
  output logic [7:0]        arg_length,
  output logic              arg_replace,
  output logic [7:0]        arg_old_length,
  output logic [10:0]       arg_old_base,
  output logic [9:0]        arg_id,
  output logic [31:0]       arg_desc,

  // staging reads by the version manager
  input  logic              stage_read,
  input  logic [4:0]        stage_read_word,
  output logic [31:0]       stage_rdata,

  // staging memory test
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [4:0]        bist_addr,
  input  logic              bist_wbit,
  output logic              bist_ones,
  output logic              bist_zeros
);

  localparam logic [13:0] WORD_VERSION = 14'h000;
  localparam logic [13:0] WORD_CTRL = 14'h001;
  localparam logic [13:0] WORD_STATUS = 14'h002;
  localparam logic [13:0] WORD_COMMAND = 14'h003;
  localparam logic [13:0] WORD_ARG_LENGTH = 14'h004;
  localparam logic [13:0] WORD_ARG_OLD = 14'h005;
  localparam logic [13:0] WORD_ARG_ID = 14'h006;
  localparam logic [13:0] WORD_ARG_DESC = 14'h007;
  localparam logic [13:0] WORD_RESULT = 14'h008;
  localparam logic [13:0] WORD_ERROR = 14'h009;
  localparam logic [13:0] WORD_COUNT0 = 14'h00C;
  localparam logic [13:0] WORD_COUNT1 = 14'h00D;
  localparam logic [13:0] WORD_COUNT2 = 14'h00E;
  localparam logic [13:0] WORD_COUNT3 = 14'h00F;
  localparam logic [13:0] WORD_MBIST_CTRL = 14'h010;
  localparam logic [13:0] WORD_MBIST_STATUS = 14'h011;
  localparam logic [13:0] WORD_MBIST_FAIL0 = 14'h012;
  localparam logic [13:0] WORD_MBIST_FAIL1 = 14'h013;
  localparam logic [8:0]  STAGING_BLOCK = 9'h002;

  localparam logic [31:0] VERSION = 32'h454E_0001;

  localparam logic [2:0] OP_COMMIT = 3'd1;
  localparam logic [2:0] OP_BIND = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;

  logic        write;
  logic        ready;
  logic        staging_hit;
  logic        staging_allowed;
  logic [2:0]  opcode;
  logic        opcode_known;
  logic        needs_drained;
  logic        length_bad;
  logic        old_length_bad;
  logic        command_refused;
  logic        command_bad_length;
  logic        enable_refused;
  logic        drained_next;
  logic [4:0]  drained_age;
  logic        drained_settled;
  logic        refused;
  logic        bad_length;
  logic [4:0]  error;
  logic [4:0]  error_set;
  logic [31:0] status;
  logic [31:0] read_mux;
  logic [31:0] read_value;
  logic [2:0]  read_pending;
  logic [2:0]  staging_pending;
  logic        stage_ce;
  logic        stage_we;
  logic [4:0]  stage_addr;
  logic [31:0] stage_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] stage_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // decode
  assign write = access_valid && access_write;
  assign ready = init_done && !mbist_running;
  assign staging_hit = access_word[13:5] == STAGING_BLOCK;
  assign staging_allowed = !busy && !mbist_running;

  // check commands in order of precedence
  assign opcode = access_wdata[2:0];
  assign opcode_known = opcode == OP_COMMIT || opcode == OP_BIND || opcode == OP_RELEASE;
  assign needs_drained = opcode == OP_COMMIT || opcode == OP_RELEASE;
  assign length_bad = arg_length == 8'd0 || arg_length > 8'd128;
  assign old_length_bad = arg_old_length == 8'd0 || arg_old_length > 8'd128;
  assign command_refused = busy || !ready || (needs_drained && !drained);
  assign command_bad_length = (opcode == OP_COMMIT && (length_bad || (arg_replace && old_length_bad)))
                           || (opcode == OP_RELEASE && old_length_bad);

  // check the resolve enable
  assign drained_next = drained || access_wdata[1];
  assign enable_refused = access_wdata[0] && (!drained_next || mbist_running);

  // check this access for refusals
  always_comb begin
    refused = 1'b0;
    bad_length = 1'b0;
    if (write && access_word == WORD_COMMAND && opcode_known) begin
      refused = command_refused;
      bad_length = !command_refused && command_bad_length;
    end
    if (write && access_word == WORD_CTRL) begin
      refused = enable_refused;
    end
    if (access_valid && staging_hit) begin
      refused = !staging_allowed;
    end
  end

  // update the control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_en <= 1'b0;
      drained <= 1'b0;
    end else if (write && access_word == WORD_CTRL) begin
      resolve_en <= access_wdata[0] && !enable_refused;
      drained <= drained_next;
    end
  end

  // Hold the enable for EVENT_DRAIN_CYCLES after DRAINED is set. The last
  // drop of a handle from before the reset may still be on its way to the
  // counts, and counting starts with the first enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_age <= '0;
    end else if (drained && drained_age != 5'(encap_pkg::EVENT_DRAIN_CYCLES)) begin
      drained_age <= drained_age + 5'd1;
    end
  end

  assign drained_settled = drained_age == 5'(encap_pkg::EVENT_DRAIN_CYCLES);

  // register the resolve enable for the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_enable <= 1'b0;
    end else begin
      resolve_enable <= resolve_en && drained_settled && !mbist_running;
    end
  end

  // hold the command arguments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arg_length <= '0;
      arg_replace <= 1'b0;
      arg_old_length <= '0;
      arg_old_base <= '0;
      arg_id <= '0;
      arg_desc <= '0;
    end else if (write) begin
      if (access_word == WORD_ARG_LENGTH) begin
        arg_length <= access_wdata[7:0];
      end
      if (access_word == WORD_ARG_OLD) begin
        arg_replace <= access_wdata[31];
        arg_old_length <= access_wdata[18:11];
        arg_old_base <= access_wdata[10:0];
      end
      if (access_word == WORD_ARG_ID) begin
        arg_id <= access_wdata[9:0];
      end
      if (access_word == WORD_ARG_DESC) begin
        arg_desc <= access_wdata;
      end
    end
  end

  // start commands and memory tests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      command_start <= write && access_word == WORD_COMMAND && opcode_known && !command_refused && !command_bad_length;
      mbist_request <= write && access_word == WORD_MBIST_CTRL && access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write && access_word == WORD_COMMAND) begin
      command_op <= opcode;
    end
  end

  // collect sticky errors, write one to clear
  assign error_set = {bad_length, mbist_refused, refused, no_space, range_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (mbist_start) begin
      // cleared when the memory test starts, as by a core reset
      error <= error_set;
    end else if (write && access_word == WORD_ERROR) begin
      error <= (error & ~access_wdata[4:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // select read data
  assign status = {23'd0, wait_drain, epoch, queue_empty, resolve_enable, counting, mbist_running, busy, ready};

  always_comb begin
    case (access_word)
      WORD_VERSION:      read_mux = VERSION;
      WORD_CTRL:         read_mux = {30'd0, drained, resolve_en};
      WORD_STATUS:       read_mux = status;
      WORD_ARG_LENGTH:   read_mux = {24'd0, arg_length};
      WORD_ARG_OLD:      read_mux = {arg_replace, 12'd0, arg_old_length, arg_old_base};
      WORD_ARG_ID:       read_mux = {22'd0, arg_id};
      WORD_ARG_DESC:     read_mux = arg_desc;
      WORD_RESULT:       read_mux = {result_valid, 20'd0, result_base};
      WORD_ERROR:        read_mux = {27'd0, error};
      WORD_COUNT0:       read_mux = count[0];
      WORD_COUNT1:       read_mux = count[1];
      WORD_COUNT2:       read_mux = count[2];
      WORD_COUNT3:       read_mux = count[3];
      WORD_MBIST_STATUS: read_mux = {29'd0, mbist_pass, mbist_done, mbist_running};
      WORD_MBIST_FAIL0:  read_mux = mbist_fail[31:0];
      WORD_MBIST_FAIL1:  read_mux = {16'd0, mbist_fail[47:32]};
      default:           read_mux = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_value <= access_write ? 32'd0 : read_mux;
    end
  end

  // Every access answers four cycles after it starts, the staging read latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      staging_pending <= '0;
      access_done <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], access_valid};
      staging_pending <= {staging_pending[1:0], access_valid && !access_write && staging_hit && staging_allowed};
      access_done <= read_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      access_rdata <= staging_pending[2] ? stage_word[31:0] : read_value;
    end
  end

  // drive the staging port from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce <= 1'b0;
      stage_we <= 1'b0;
    end else begin
      stage_ce <= access_valid && staging_hit && staging_allowed;
      stage_we <= write && staging_hit && staging_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && staging_hit) begin
      stage_addr <= access_word[4:0];
      stage_wdata <= access_wdata;
    end
  end

  // staging buffer, read by the version manager while a command runs
  sram_32x46 u_staging (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (stage_ce || stage_read),
    .we          (stage_we && !stage_read),
    .addr        (stage_read ? stage_read_word : stage_addr),
    .wdata       ({14'd0, stage_wdata}),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .rdata       (stage_word),
    .rdata_ones  (bist_ones),
    .rdata_zeros (bist_zeros)
  );

  assign stage_rdata = stage_word[31:0];

endmodule
