// fakeram_32x46 simulation model

module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS = 46;
  parameter int WORD_DEPTH = 32;
  parameter int ADDR_WIDTH = 5;

  output logic [BITS-1:0] rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic we_in;
  input  logic [BITS-1:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [BITS-1:0] mem [WORD_DEPTH];
  logic stuck;

  // True when the pieces of the pattern between '*' appear in the text in
  // order. A gate-level netlist names an instance inside a slice
  // differently from the RTL (u_g_bank[5] for g_bank[5]), so a pattern
  // such as u_slice2.*g_bank[5].u_sram.u_ram finds the macro in both.
  function automatic bit contains(string text, string pattern);
    int from;
    int start;
    string part;
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    from = 0;
    start = 0;
    for (int cut = 0; cut <= pattern.len(); cut++) begin
      if (cut == pattern.len() || pattern[cut] == "*") begin
        if (cut > start) begin
          part = pattern.substr(start, cut - 1);
          while (from + part.len() <= text.len() && text.substr(from, from + part.len() - 1) != part) begin
            from++;
          end
          if (from + part.len() > text.len()) begin
            return 1'b0;
          end
          from += part.len();
        end
        start = cut + 1;
      end
    end
    return 1'b1;
  endfunction

  // start unknown, and pick up the stuck-bit fault for this instance
  initial begin
    string fault;
    for (int word = 0; word < WORD_DEPTH; word++) begin
      mem[word] = 'x;
    end
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      stuck = contains($sformatf("%m"), fault);
      if (stuck) begin
        $display("sram model: bit 0 stuck at 1 in %m");
      end
    end
  end

  // Writes overwrite the word, unlike the kit's model, which ORs them in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | BITS'(stuck);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
