// March C- self-test of one single-port memory through its BIST port.
module brx_mbist #(
  parameter int ADDR_WIDTH   = 8,
  parameter int DATA_WIDTH   = 32,
  parameter int READ_LATENCY = 2,  // cycles from a read at the outputs to its data at mem_rdata
  parameter int BACKGROUNDS  = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_en,
  output logic                  mem_enable,
  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic [DATA_WIDTH-1:0] mem_wdata,
  input  logic [DATA_WIDTH-1:0] mem_rdata
);

  localparam int PASS_WIDTH = (BACKGROUNDS > 1) ? $clog2(BACKGROUNDS) : 1;
  localparam logic [14:0] SEED = 15'h5A5A;

  typedef enum logic [2:0] {
    IDLE,
    RISE,
    MARCH,
    ADVANCE,
    FALL,
    FINISHED
  } state_t;

  state_t                  state;
  logic [1:0]              guard;
  logic [2:0]              element;
  logic                    phase;       // 0 read, 1 write
  logic [ADDR_WIDTH-1:0]   addr;
  logic [PASS_WIDTH-1:0]   pass;
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [READ_LATENCY-1:0] pipe_invert;
  logic                    fail_flag;
  logic                    bist_en_flag;

  // ELEMENT DECODE
  // Elements 0 to 5: up w(D); up r(D) w(~D); up r(~D) w(D); down r(D) w(~D); down r(~D) w(D); up r(D).
  logic descending;
  logic read_invert;
  logic write_invert;
  logic last_addr;
  logic addr_step;
  logic pass_end;
  logic pipe_busy;
  logic [ADDR_WIDTH-1:0] addr_next;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_invert  = (element == 3'd2) || (element == 3'd4);
  assign write_invert = (element == 3'd1) || (element == 3'd3);
  assign last_addr    = descending ? (addr == '0) : (addr == '1);
  assign addr_step    = (element == 3'd0) || (element == 3'd5) || phase;
  assign pass_end     = (element == 3'd5) && last_addr;
  assign pipe_busy    = |pipe_valid;
  assign addr_next    = descending ? addr - ADDR_WIDTH'(1) : addr + ADDR_WIDTH'(1);

  // BACKGROUND
  // Pass p takes the state of the Fibonacci LFSR x^15 + x^14 + 1 at 15 p steps from the seed, repeated across
  // the word. The states are constants, so no register steps through them.
  function automatic logic [14:0] lfsr_state(input int steps);
    logic [14:0] value;
    value = SEED;
    for (int i = 0; i < steps; i++) begin
      value = {value[13:0], value[14] ^ value[13]};
    end
    return value;
  endfunction

  logic [14:0]           pattern;
  logic [DATA_WIDTH-1:0] background;

  always_comb begin
    pattern = SEED;
    for (int p = 1; p < BACKGROUNDS; p++) begin
      if (pass == PASS_WIDTH'(p)) begin
        pattern = lfsr_state(15 * p);
      end
    end
    for (int i = 0; i < DATA_WIDTH; i++) begin
      background[i] = pattern[i % 15];
    end
  end

  // MEMORY COMMAND
  assign bist_en    = bist_en_flag;
  assign mem_enable = (state == MARCH);
  assign mem_write  = phase;
  assign mem_addr   = addr;
  assign mem_wdata  = background ^ {DATA_WIDTH{write_invert}};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      guard        <= '0;
      element      <= '0;
      phase        <= 1'b1;
      addr         <= '0;
      pass         <= '0;
      bist_en_flag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          guard   <= '0;
          element <= '0;
          phase   <= 1'b1;
          addr    <= '0;
          pass    <= '0;
          if (start) begin
            state <= RISE;
          end
        end

        RISE: begin
          guard <= guard + 2'd1;
          if (!start) begin
            guard <= '0;
            state <= FALL;
          end else if (guard == 2'd1) begin
            bist_en_flag <= 1'b1;
          end else if (guard == 2'd3) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!start) begin
            guard <= '0;
            state <= FALL;
          end else if (!addr_step) begin
            phase <= 1'b1;
          end else if (!last_addr) begin
            addr  <= addr_next;
            phase <= (element == 3'd0);
          end else if (pass_end) begin
            addr  <= '0;
            guard <= '0;
            if (pass == PASS_WIDTH'(BACKGROUNDS - 1)) begin
              state <= FALL;
            end else begin
              state <= ADVANCE;
            end
          end else begin
            element <= element + 3'd1;
            phase   <= 1'b0;
            if ((element != 3'd2) && (element != 3'd4)) begin
              addr <= addr_next;
            end
          end
        end

        // The background moves on only once the last reads are compared.
        ADVANCE: begin
          if (!start) begin
            guard <= '0;
            state <= FALL;
          end else if (!pipe_busy) begin
            element <= '0;
            phase   <= 1'b1;
            pass    <= pass + PASS_WIDTH'(1);
            state   <= MARCH;
          end
        end

        FALL: begin
          if (!pipe_busy) begin
            guard <= guard + 2'd1;
            if (guard == 2'd1) begin
              bist_en_flag <= 1'b0;
            end else if (guard == 2'd3) begin
              state <= start ? FINISHED : IDLE;
            end
          end
        end

        FINISHED: begin
          if (!start) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ CHECK
  logic [DATA_WIDTH-1:0] expected;
  logic                  mismatch;

  assign expected = background ^ {DATA_WIDTH{pipe_invert[READ_LATENCY-1]}};
  assign mismatch = |(mem_rdata ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid  <= '0;
      pipe_invert <= '0;
      fail_flag   <= 1'b0;
    end else begin
      pipe_valid[0]  <= (state == MARCH) && !phase && start;
      pipe_invert[0] <= read_invert;
      for (int i = 1; i < READ_LATENCY; i++) begin
        pipe_valid[i]  <= pipe_valid[i-1];
        pipe_invert[i] <= pipe_invert[i-1];
      end

      if (state == IDLE) begin
        fail_flag <= 1'b0;
      end else if (pipe_valid[READ_LATENCY-1] && mismatch) begin
        fail_flag <= 1'b1;
      end
    end
  end

  assign busy = (state != IDLE);
  assign done = (state == FINISHED);
  assign fail = fail_flag;

endmodule
