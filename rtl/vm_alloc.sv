// Free map of slab runs

module vm_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // operations, one at a time
  input  logic        init,
  input  logic        alloc,
  input  logic [3:0]  alloc_slabs,
  input  logic        free,
  input  logic [10:0] free_base,
  input  logic [3:0]  free_slabs,
  output logic        done,
  output logic        found,
  output logic [10:0] base,

  // memory test
  input  logic [1:0]  bist_sel,
  input  logic [1:0]  bist_ce,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic        bist_wbit,
  output logic [1:0]  bist_ones,
  output logic [1:0]  bist_zeros
);

  typedef enum logic [2:0] {
    MAP_IDLE,
    MAP_INIT,
    MAP_SCAN,
    MAP_MARK,
    MAP_FREE_READ,
    MAP_FREE_WRITE
  } map_state_t;

  map_state_t  state;
  logic [3:0]  slabs;
  logic        free_macro;
  logic [4:0]  free_bit;
  logic [4:0]  init_row;
  logic [6:0]  issue_word;
  logic [1:0]  free_wait;

  // macro ports
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [4:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [45:0] ram_rdata [2];

  // scan pipeline: issued, read, captured, run mask, encoded
  logic        issued_valid;
  logic [5:0]  issued_word;
  logic        read_valid;
  logic [5:0]  read_word;
  logic        captured_valid;
  logic [5:0]  captured_word;
  logic        mask_valid;
  logic [5:0]  mask_word;
  logic [31:0] mask_runs;
  logic [31:0] mask_data;
  logic        encoded_valid;
  logic        encoded_found;
  logic [5:0]  encoded_word;
  logic [4:0]  encoded_start;
  logic [31:0] encoded_data;

  logic [31:0] captured_data;
  logic [31:0] runs;
  logic        runs_any;
  logic [4:0]  runs_start;
  logic [31:0] alloc_mask;
  logic [31:0] free_mask;
  logic [31:0] free_data;

  // find every start of a free run of the wanted length
  assign captured_data = captured_word[5] ? ram_rdata[1][31:0] : ram_rdata[0][31:0];

  always_comb begin
    logic [31:0] run2;
    logic [31:0] run3;
    logic [31:0] run4;
    run2 = captured_data & (captured_data >> 1);
    run3 = run2 & (captured_data >> 2);
    run4 = run2 & (run2 >> 2);
    case (slabs)
      4'd1:    runs = captured_data;
      4'd2:    runs = run2;
      4'd3:    runs = run3;
      4'd4:    runs = run4;
      4'd5:    runs = run4 & (captured_data >> 4);
      4'd6:    runs = run4 & (run2 >> 4);
      4'd7:    runs = run4 & (run3 >> 4);
      default: runs = run4 & (run4 >> 4);
    endcase
  end

  // pick the lowest start
  always_comb begin
    runs_start = 5'd0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (mask_runs[bit_index]) begin
        runs_start = 5'(bit_index);
      end
    end
  end

  assign runs_any = |mask_runs;

  // build run masks
  assign alloc_mask = {24'd0, 8'hFF >> (4'd8 - slabs)} << encoded_start;
  assign free_mask = {24'd0, 8'hFF >> (4'd8 - slabs)} << free_bit;
  assign free_data = free_macro ? ram_rdata[1][31:0] : ram_rdata[0][31:0];

  // run one operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MAP_IDLE;
      done <= 1'b0;
      found <= 1'b0;
      ram_ce <= '0;
      ram_we <= 1'b0;
      issued_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      ram_ce <= '0;
      ram_we <= 1'b0;
      issued_valid <= 1'b0;
      if (init) begin
        init_row <= '0;
        state <= MAP_INIT;
      end else begin
        case (state)
          MAP_IDLE: begin
            if (alloc) begin
              slabs <= alloc_slabs;
              issue_word <= '0;
              state <= MAP_SCAN;
            end else if (free) begin
              slabs <= free_slabs;
              free_macro <= free_base[10];
              free_bit <= free_base[4:0];
              ram_ce[free_base[10]] <= 1'b1;
              ram_addr <= free_base[9:5];
              free_wait <= 2'd2;
              state <= MAP_FREE_READ;
            end
          end
          MAP_INIT: begin
            ram_ce <= 2'b11;
            ram_we <= 1'b1;
            ram_addr <= init_row;
            ram_wdata <= '1;
            init_row <= init_row + 5'd1;
            if (init_row == 5'd31) begin
              done <= 1'b1;
              state <= MAP_IDLE;
            end
          end
          MAP_SCAN: begin
            if (!issue_word[6]) begin
              ram_ce[issue_word[5]] <= 1'b1;
              ram_addr <= issue_word[4:0];
              issued_valid <= 1'b1;
              issued_word <= issue_word[5:0];
              issue_word <= issue_word + 7'd1;
            end
            if (encoded_valid && encoded_found) begin
              state <= MAP_MARK;
            end else if (encoded_valid && encoded_word == 6'd63) begin
              done <= 1'b1;
              found <= 1'b0;
              state <= MAP_IDLE;
            end
          end
          MAP_MARK: begin
            ram_ce[encoded_word[5]] <= 1'b1;
            ram_we <= 1'b1;
            ram_addr <= encoded_word[4:0];
            ram_wdata <= encoded_data & ~alloc_mask;
            base <= {encoded_word, encoded_start};
            done <= 1'b1;
            found <= 1'b1;
            state <= MAP_IDLE;
          end
          MAP_FREE_READ: begin
            free_wait <= free_wait - 2'd1;
            if (free_wait == 2'd0) begin
              state <= MAP_FREE_WRITE;
            end
          end
          default: begin
            ram_ce[free_macro] <= 1'b1;
            ram_we <= 1'b1;
            ram_wdata <= free_data | free_mask;
            done <= 1'b1;
            state <= MAP_IDLE;
          end
        endcase
      end
    end
  end

  // advance the scan pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || state != MAP_SCAN) begin
      read_valid <= 1'b0;
      captured_valid <= 1'b0;
      mask_valid <= 1'b0;
      encoded_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
      captured_valid <= read_valid;
      mask_valid <= captured_valid;
      encoded_valid <= mask_valid;
    end
  end

  // The found word is held for the write that marks it used.
  always_ff @(posedge clk) begin
    if (state == MAP_SCAN && !(encoded_valid && encoded_found)) begin
      read_word <= issued_word;
      captured_word <= read_word;
      mask_word <= captured_word;
      mask_runs <= runs;
      mask_data <= captured_data;
      encoded_word <= mask_word;
      encoded_found <= runs_any;
      encoded_start <= runs_start;
      encoded_data <= mask_data;
    end
  end

  // place the free map macros, words 0 to 31 and 32 to 63
  for (genvar macro = 0; macro < 2; macro++) begin : g_map
    sram_32x46 u_map (
      .clk         (clk),
      .scan_en     (scan_en),
      .ce          (ram_ce[macro]),
      .we          (ram_we),
      .addr        (ram_addr),
      .wdata       ({14'd0, ram_wdata}),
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
