// Master descriptor copy

module vm_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operations, one at a time
  input  logic        start_clear,
  input  logic        start_bind,
  input  logic [9:0]  bind_id,
  input  logic [31:0] bind_desc,
  input  logic        start_sweep,
  input  logic        release_run,
  input  logic [10:0] old_base,
  input  logic [10:0] new_base,
  input  logic [7:0]  new_length,
  output logic        done,

  // changed slice words
  output logic        word_valid,
  output logic [8:0]  word_addr,
  output logic [63:0] word_data,
  input  logic        word_ready,

  // memory test
  input  logic [3:0]  bist_sel,
  input  logic [3:0]  bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  output logic [3:0]  bist_ones,
  output logic [3:0]  bist_zeros
);

  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_CLEAR,
    COPY_SCAN,
    COPY_WRITE,
    COPY_LOW_WORD,
    COPY_HIGH_WORD,
    COPY_BIND_READ,
    COPY_BIND_WRITE
  } copy_state_t;

  copy_state_t state;
  logic        release_mode;
  logic        binding;
  logic [10:0] match_base;
  logic [10:0] replace_base;
  logic [7:0]  replace_length;
  logic [9:0]  id;
  logic [31:0] desc;
  logic [8:0]  issue_row;
  logic [1:0]  bind_wait;

  // macro ports
  logic [3:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata [4];
  logic [31:0] ram_rdata [4];

  // scan pipeline: issued, read, captured, compared
  logic        issued_valid;
  logic [7:0]  issued_row;
  logic        read_valid;
  logic [7:0]  read_row;
  logic        captured_valid;
  logic [7:0]  captured_row;
  logic        compared_valid;
  logic [7:0]  compared_row;
  logic [3:0]  compared_match;
  logic [31:0] row_desc [4];

  logic [3:0]  match;
  logic [31:0] rewritten [4];

  // compare and rewrite the captured row
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      match[macro] = ram_rdata[macro][31] && ram_rdata[macro][10:0] == match_base;
      if (release_mode) begin
        rewritten[macro] = {1'b0, ram_rdata[macro][30:0]};
      end else begin
        rewritten[macro] = {ram_rdata[macro][31:19], replace_length, replace_base};
      end
    end
  end

  // run one operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COPY_IDLE;
      done <= 1'b0;
      word_valid <= 1'b0;
      ram_ce <= '0;
      ram_we <= 1'b0;
      issued_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      ram_ce <= '0;
      ram_we <= 1'b0;
      issued_valid <= 1'b0;
      if (start_clear) begin
        issue_row <= '0;
        word_valid <= 1'b0;
        state <= COPY_CLEAR;
      end else begin
        case (state)
          COPY_IDLE: begin
            if (start_sweep) begin
              release_mode <= release_run;
              match_base <= old_base;
              replace_base <= new_base;
              replace_length <= new_length;
              issue_row <= '0;
              state <= COPY_SCAN;
            end else if (start_bind) begin
              id <= bind_id;
              desc <= bind_desc;
              ram_ce <= 4'hF;
              ram_addr <= bind_id[9:2];
              bind_wait <= 2'd2;
              state <= COPY_BIND_READ;
            end
          end
          COPY_CLEAR: begin
            ram_ce <= 4'hF;
            ram_we <= 1'b1;
            ram_addr <= issue_row[7:0];
            for (int macro = 0; macro < 4; macro++) begin
              ram_wdata[macro] <= '0;
            end
            issue_row <= issue_row + 9'd1;
            if (issue_row == 9'd255) begin
              done <= 1'b1;
              state <= COPY_IDLE;
            end
          end
          COPY_SCAN: begin
            if (!issue_row[8]) begin
              ram_ce <= 4'hF;
              ram_addr <= issue_row[7:0];
              issued_valid <= 1'b1;
              issued_row <= issue_row[7:0];
              issue_row <= issue_row + 9'd1;
            end
            if (compared_valid && compared_match != 4'd0) begin
              state <= COPY_WRITE;
            end else if (compared_valid && compared_row == 8'd255) begin
              done <= 1'b1;
              state <= COPY_IDLE;
            end
          end
          COPY_WRITE: begin
            ram_ce <= compared_match;
            ram_we <= 1'b1;
            ram_addr <= compared_row;
            for (int macro = 0; macro < 4; macro++) begin
              ram_wdata[macro] <= row_desc[macro];
            end
            if (compared_match[1:0] != 2'd0) begin
              word_valid <= 1'b1;
              word_addr <= {compared_row, 1'b0};
              word_data <= {row_desc[1], row_desc[0]};
              state <= COPY_LOW_WORD;
            end else begin
              word_valid <= 1'b1;
              word_addr <= {compared_row, 1'b1};
              word_data <= {row_desc[3], row_desc[2]};
              state <= COPY_HIGH_WORD;
            end
          end
          COPY_LOW_WORD: begin
            if (word_ready && compared_match[3:2] != 2'd0) begin
              word_addr <= {compared_row, 1'b1};
              word_data <= {row_desc[3], row_desc[2]};
              state <= COPY_HIGH_WORD;
            end else if (word_ready) begin
              word_valid <= 1'b0;
              issue_row <= {1'b0, compared_row} + 9'd1;
              done <= compared_row == 8'd255;
              if (compared_row == 8'd255) begin
                state <= COPY_IDLE;
              end else begin
                state <= COPY_SCAN;
              end
            end
          end
          COPY_HIGH_WORD: begin
            if (word_ready) begin
              word_valid <= 1'b0;
              issue_row <= {1'b0, compared_row} + 9'd1;
              done <= compared_row == 8'd255 || binding;
              if (compared_row == 8'd255 || binding) begin
                state <= COPY_IDLE;
              end else begin
                state <= COPY_SCAN;
              end
            end
          end
          COPY_BIND_READ: begin
            bind_wait <= bind_wait - 2'd1;
            if (bind_wait == 2'd0) begin
              state <= COPY_BIND_WRITE;
            end
          end
          default: begin
            ram_ce[id[1:0]] <= 1'b1;
            ram_we <= 1'b1;
            ram_addr <= id[9:2];
            for (int macro = 0; macro < 4; macro++) begin
              ram_wdata[macro] <= desc;
            end
            word_valid <= 1'b1;
            word_addr <= id[9:1];
            if (id[1]) begin
              word_data <= {id[0] ? desc : ram_rdata[3], id[0] ? ram_rdata[2] : desc};
            end else begin
              word_data <= {id[0] ? desc : ram_rdata[1], id[0] ? ram_rdata[0] : desc};
            end
            state <= COPY_HIGH_WORD;
          end
        endcase
      end
    end
  end

  // end a bind after its single word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binding <= 1'b0;
    end else if (state == COPY_IDLE) begin
      binding <= start_bind && !start_sweep;
    end
  end

  // advance the scan pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || state != COPY_SCAN) begin
      read_valid <= 1'b0;
      captured_valid <= 1'b0;
      compared_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
      captured_valid <= read_valid;
      compared_valid <= captured_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issued_row;
    captured_row <= read_row;
    if (state == COPY_SCAN && !(compared_valid && compared_match != 4'd0)) begin
      compared_row <= captured_row;
      compared_match <= captured_valid ? match : 4'd0;
      for (int macro = 0; macro < 4; macro++) begin
        row_desc[macro] <= match[macro] ? rewritten[macro] : ram_rdata[macro];
      end
    end
  end

  // place the master copy, one macro for each value of ID[1:0]
  for (genvar macro = 0; macro < 4; macro++) begin : g_master
    sram_256x32 u_master (
      .clk         (clk),
      .scan_en     (scan_en),
      .ce          (ram_ce[macro]),
      .we          (ram_we),
      .addr        (ram_addr),
      .wdata       (ram_wdata[macro]),
      .bist_sel    (bist_sel[macro]),
      .bist_ce     (bist_ce[macro]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .rdata       (ram_rdata[macro]),
      .rdata_ones  (bist_ones[macro]),
      .rdata_zeros (bist_zeros[macro])
    );
  end

endmodule
