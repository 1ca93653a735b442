// Generic cell models with flip-flop input delays

`timescale 1ns/1ps

// Each flip-flop samples its D input through a transport delay that the
// testbench sets per instance (input_delay, in ns). The delay stands for the
// wire and logic in front of the flip-flop, so it must stay below the period.
module \$_DFF_P_ (input C, input D, output reg Q);
  real input_delay = 0.0;
  reg late;

  // take the first value of a tied input
  initial begin
    #0;
    late = D;
  end

  always @(D) begin
    late <= #(input_delay) D;
  end

  always @(posedge C) begin
    Q <= late;
  end
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output reg Q);
  real input_delay = 0.0;
  reg late;

  initial begin
    #0;
    late = D;
  end

  always @(D) begin
    late <= #(input_delay) D;
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b0;
    end else begin
      Q <= late;
    end
  end
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output reg Q);
  real input_delay = 0.0;
  reg late;

  initial begin
    #0;
    late = D;
  end

  always @(D) begin
    late <= #(input_delay) D;
  end

  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= 1'b1;
    end else begin
      Q <= late;
    end
  end
endmodule

// gates without delay
module \$_BUF_ (input A, output Y);
  assign Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  assign Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  assign Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign Y = S ? B : A;
endmodule

module \$_NMUX_ (input A, input B, input S, output Y);
  assign Y = ~(S ? B : A);
endmodule
