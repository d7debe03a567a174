// Shifts test patterns through parallel scan chains and checks what comes out.
module gate_scan_driver #(
  parameter int    CHAINS       = 4,
  parameter int    ORDER_LENGTH = 1,
  parameter string NAME         = "scan"
) (
  input  logic                    clk,
  output logic [CHAINS-1:0]       scan_in,
  input  logic [CHAINS-1:0]       scan_out,
  input  wire  [ORDER_LENGTH-1:0] order_q [CHAINS]  // each chain's flops from scan_in on
);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // EXPECTED LENGTHS
  // Each chain's length comes from the stitch report, as +length<N>=<flops>.
  int expected [CHAINS];
  int longest;

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "%s: no +length%0d given", NAME, chain);
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
    end
  endtask

  // PATTERN STREAM
  // Every segment is as long as the longest chain plus a margin. The marker of each chain sits at its own offset,
  // and the random segment has its own seed per chain, so two chains joined by mistake do not agree.
  localparam int MARGIN = 64;

  typedef enum int {FLUSH, MARKER, WALK_ZERO, PAIRS, ALTERNATE, RANDOM, DRAIN} segment_t;

  int segment_length;
  logic stream [CHAINS][$];

  function automatic logic pattern_bit(segment_t segment, int chain, int index, ref logic [15:0] lfsr);
    case (segment)
      MARKER:    return index == chain;
      WALK_ZERO: return index != chain + 7;
      PAIRS:     return index[1];
      ALTERNATE: return index[0] ^ chain[0];
      RANDOM: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
      end
      default:   return 1'b0;
    endcase
  endfunction

  task automatic build_streams();
    logic [15:0] lfsr;
    segment_length = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h3D5B);
      stream[chain].delete();
      for (int segment = FLUSH; segment <= DRAIN; segment++) begin
        for (int index = 0; index < segment_length; index++) begin
          stream[chain].push_back(pattern_bit(segment_t'(segment), chain, index, lfsr));
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change on the falling edge. The output is sampled on the same falling edge before the input changes, so
  // the bit driven at falling edge n is seen at falling edge n + length.
  logic seen [CHAINS][$];

  // Every flop's output is also taken on a few falling edges once the chains are full of random bits. The flop at
  // position k from scan_in then holds the bit driven k + 1 edges earlier, so a flop that is not where its stitch
  // report puts it disagrees on about half of these snapshots.
  localparam int SNAPSHOTS = 24;
  int snapshot_cycle [SNAPSHOTS];
  logic [ORDER_LENGTH-1:0] snapshot [CHAINS][SNAPSHOTS];

  task automatic shift_all();
    int cycles;
    int first_snapshot;
    cycles = stream[0].size();
    first_snapshot = RANDOM * segment_length + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) seen[chain].delete();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= first_snapshot && cycle < first_snapshot + SNAPSHOTS) begin
        snapshot_cycle[cycle - first_snapshot] = cycle;
        for (int chain = 0; chain < CHAINS; chain++) snapshot[chain][cycle - first_snapshot] = order_q[chain];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] <= stream[chain][cycle];
      end
    end
  endtask

  // CHECKS
  task automatic check_chain(int chain);
    int start;
    int measured;
    int errors;
    int first_error;

    // Length from the marker, which enters at the start of its segment plus the chain's offset.
    start = segment_length + chain;
    measured = -1;
    for (int cycle = segment_length; cycle < 2 * segment_length + longest && cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] === 1'b1) begin
        measured = cycle - start;
        break;
      end
    end
    $display("%s: chain %0d length %0d, stitch report %0d", NAME, chain, measured, expected[chain]);
    check(measured == expected[chain],
          $sformatf("%s: chain %0d gives its marker back after %0d shifts, not %0d", NAME, chain, measured,
                    expected[chain]));

    // Every bit after the first flush must come back unchanged and known, one chain length later.
    errors = 0;
    first_error = -1;
    for (int cycle = expected[chain]; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] !== stream[chain][cycle - expected[chain]]) begin
        if (errors == 0) first_error = cycle;
        errors++;
      end
    end
    check(errors == 0,
          $sformatf("%s: chain %0d has %0d wrong or unknown bits out, the first at shift %0d (segment %0d)", NAME,
                    chain, errors, first_error, first_error / segment_length));
  endtask

  // Each flop named by the stitch report, in its place.
  task automatic check_order(int chain);
    int wrong;
    int first_wrong;
    bit bad;
    wrong = 0;
    first_wrong = -1;
    if (expected[chain] > ORDER_LENGTH) begin
      $fatal(1, "%s: chain %0d is %0d flops long, and the probes name %0d", NAME, chain, expected[chain], ORDER_LENGTH);
    end
    for (int position = 0; position < expected[chain]; position++) begin
      bad = 0;
      for (int index = 0; index < SNAPSHOTS; index++) begin
        if (snapshot[chain][index][position] !== stream[chain][snapshot_cycle[index] - 1 - position]) bad = 1;
      end
      if (bad) begin
        if (wrong == 0) first_wrong = position;
        wrong++;
      end
    end
    $display("%s: chain %0d order of %0d flops against the stitch report, %0d out of place", NAME, chain,
             expected[chain], wrong);
    check(wrong == 0,
          $sformatf("%s: chain %0d has %0d flops out of their place or unknown, the first at position %0d from scan_in",
                    NAME, chain, wrong, first_wrong));
  endtask

  task automatic run();
    scan_in = '0;
    read_lengths();
    build_streams();
    shift_all();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
      check_order(chain);
    end
    $display("%s: %0d shifts a chain", NAME, stream[0].size());
  endtask

endmodule
