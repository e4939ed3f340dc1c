// Flops on clock ticks

// Each clock net of the miter is high only in a formal step that holds its rising edge. Map every flop to a
// flop on the formal step that loads only while its clock net is high, and let an asynchronous reset act at
// once on the output, as async2sync does.
(* techmap_celltype = "$dff" *)
module tick_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (CLK ? D : Q),
    .Q (Q)
  );
endmodule

(* techmap_celltype = "$aldff" *)
module tick_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  wire             load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (load ? AD : (CLK ? D : held)),
    .Q (held)
  );

  assign Q = load ? AD : held;
endmodule
