// Result collector, one word at a time from each partition in turn into the output memory.
module brx_res_arb (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // PARTITION PORTS
  input  logic [3:0]       res_valid,
  input  logic [3:0]       res_last,
  input  logic [3:0]       res_chan,
  input  logic [3:0][31:0] res_data,
  output logic [3:0]       res_ready,

  // OUTPUT MEMORY
  input  logic             mem_hold,     // memory BIST owns the macro
  input  logic [7:0]       room,         // per channel: its open segment has a slot
  output logic             write_turn,   // a word may come this cycle
  output logic             word_valid,
  output logic             word_last,
  output logic [2:0]       word_chan,
  output logic [31:0]      word,

  // STATUS SEGMENT COUNT
  output logic             burst_event,
  output logic [2:0]       burst_chan
);

  // PARTITION TURNS
  // Each partition is looked at on one even cycle in eight. Its port shows the taken word until
  // the third cycle after the take, and the odd cycles leave the memory free for reads.
  // The port and its slot room are checked one cycle ahead, to keep the take off the room
  // multiplexer. A word seen then is still there, and its slot can only have been freed since.
  logic [2:0] phase;
  logic [1:0] part;
  logic [1:0] next_part;
  logic [2:0] next_chan;
  logic       look_valid;
  logic       look_last;
  logic [2:0] look_chan;

  assign part       = phase[2:1];
  assign next_part  = part + 2'd1;
  assign next_chan  = {next_part, res_chan[next_part]};
  assign write_turn = !phase[0];
  assign word_chan  = look_chan;
  assign word_valid = write_turn && look_valid && !mem_hold;
  assign word_last  = look_last;

  // The partition sends its local channel in header bit 27, and its own
  // number completes the channel in bits 29:28.
  assign word = word_last ? (res_data[part] | {2'b00, part, 28'd0}) : res_data[part];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase       <= '0;
      look_valid  <= 1'b0;
      look_last   <= 1'b0;
      look_chan   <= '0;
      res_ready   <= '0;
      burst_event <= 1'b0;
      burst_chan  <= '0;
    end else begin
      phase       <= phase + 3'd1;
      look_valid  <= phase[0] && res_valid[next_part] && room[next_chan];
      look_last   <= res_last[next_part];
      look_chan   <= next_chan;
      res_ready   <= '0;
      if (word_valid) begin
        res_ready[part] <= 1'b1;
      end
      burst_event <= word_valid && word_last && (res_data[part][31:30] == 2'b01);
      burst_chan  <= word_chan;
    end
  end

endmodule
