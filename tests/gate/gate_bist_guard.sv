// Counts memory operations next to a change of a macro's BIST enable, and unknown macro controls.
module gate_bist_guard #(
  parameter int MACROS = 3
) (
  input  logic              clk,
  input  logic              watch,
  input  logic [MACROS-1:0] bist_en,
  input  logic [MACROS-1:0] operation
);

  int violations = 0;
  int unknowns = 0;
  int changes [MACROS] = '{default: 0};

  logic [MACROS-1:0] bist_en_last;
  logic [MACROS-1:0] operation_last;
  logic [MACROS-1:0] changed_last;
  logic [MACROS-1:0] changed;

  assign changed = bist_en ^ bist_en_last;

  // The edge before a change, the edge of the change and the edge after it are all checked.
  always @(posedge clk) begin
    if (watch) begin
      if ($isunknown({bist_en, operation})) begin
        unknowns <= unknowns + 1;
      end else begin
        for (int macro = 0; macro < MACROS; macro++) begin
          if (changed[macro]) changes[macro] <= changes[macro] + 1;
          if ((changed[macro] && (operation[macro] || operation_last[macro]))
              || (changed_last[macro] && operation[macro])) begin
            violations <= violations + 1;
            $display("gate_bist_guard: macro %0d operates next to a change of its BIST enable at %0t", macro, $time);
          end
        end
      end
    end
    bist_en_last   <= bist_en;
    operation_last <= operation;
    changed_last   <= watch ? changed : '0;
  end

  // Every enable must have risen and fallen, so that the guard has watched each macro through a whole run.
  function automatic int unfinished();
    int count = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (changes[macro] < 2 || changes[macro] % 2 != 0) count++;
    end
    return count;
  endfunction

  function automatic string change_counts();
    string text = "";
    for (int macro = 0; macro < MACROS; macro++) text = {text, $sformatf(" %0d", changes[macro])};
    return text;
  endfunction

endmodule
