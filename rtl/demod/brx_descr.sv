// Payload derandomizer of both channels, an LFSR x^15 + x^14 + 1 each.
module brx_descr (
  input  logic        clk,
  input  logic        rst_n,

  // BURST START
  input  logic [1:0]  start,
  input  logic [14:0] seed,          // s15 to s1 in bits 14 to 0, valid with start

  // SLICED SYMBOLS
  input  logic        bit_valid,
  input  logic        bit_chan,
  input  logic [5:0]  bit_data,      // first bit in bit 5
  input  logic [2:0]  bit_count,
  input  logic        bit_last,
  input  logic [23:0] bit_err2,

  // DERANDOMIZED SYMBOLS
  output logic        out_valid,
  output logic        out_chan,
  output logic [5:0]  out_data,
  output logic [2:0]  out_count,
  output logic        out_last,
  output logic [23:0] out_err2
);

  logic [14:0] lfsr [2];             // s(b+1) in bit b
  logic [14:0] state;
  logic [6:1]  feedback;
  logic [5:0]  keystream;
  logic [14:0] advanced;

  // KEYSTREAM
  // The feedback of the next six bits reads only stages s9 to s15, which no
  // feedback of the same symbol has reached yet.
  assign state = lfsr[bit_chan];

  always_comb begin
    for (int i = 1; i <= 6; i++) begin
      feedback[i] = state[14 - i] ^ state[15 - i];
    end
  end

  always_comb begin
    case (bit_count)
      3'd2: begin
        keystream = {feedback[1], feedback[2], 4'b0000};
        advanced  = {state[12:0], feedback[1], feedback[2]};
      end
      3'd4: begin
        keystream = {feedback[1], feedback[2], feedback[3], feedback[4], 2'b00};
        advanced  = {state[10:0], feedback[1], feedback[2], feedback[3], feedback[4]};
      end
      3'd6: begin
        keystream = {feedback[1], feedback[2], feedback[3], feedback[4], feedback[5], feedback[6]};
        advanced  = {state[8:0], feedback[1], feedback[2], feedback[3], feedback[4], feedback[5], feedback[6]};
      end
      default: begin
        keystream = 6'b000000;
        advanced  = state;
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr[0] <= '0;
      lfsr[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (start[c]) begin
          lfsr[c] <= seed;
        end else if (bit_valid && bit_chan == c[0]) begin
          lfsr[c] <= advanced;
        end
      end
    end
  end

  // OUTPUT
  assign out_valid = bit_valid;
  assign out_chan  = bit_chan;
  assign out_data  = bit_data ^ keystream;
  assign out_count = bit_count;
  assign out_last  = bit_last;
  assign out_err2  = bit_err2;

endmodule
