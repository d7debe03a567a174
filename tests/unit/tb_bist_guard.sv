// Counts memory operations that fall next to a change of the BIST enable.
module tb_bist_guard (
  input  logic clk,
  input  logic bist_en,
  input  logic operation,
  output int   violations
);

  logic bist_en_last;
  logic operation_last;
  logic changed_last;
  logic changed;

  initial begin
    violations     = 0;
    bist_en_last   = 1'b0;
    operation_last = 1'b0;
    changed_last   = 1'b0;
  end

  assign changed = (bist_en !== bist_en_last);

  // The edge before a change, the edge of the change and the edge after it are all checked.
  always @(posedge clk) begin
    if ((changed && (operation || operation_last)) || (changed_last && operation)) begin
      violations <= violations + 1;
      $error("memory operation next to a change of the BIST enable at %0t", $time);
    end
    bist_en_last   <= bist_en;
    operation_last <= operation;
    changed_last   <= changed;
  end

endmodule
