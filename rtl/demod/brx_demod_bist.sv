// Memory self-test of the partition: the two rings and the tap table as one memory of 512 words.
module brx_demod_bist (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        bist_start,
  input  logic        idle,            // no burst and no register access in progress
  output logic        hold,            // take no new descriptor
  output logic        active,          // keep samples and tap accesses from the memories
  output logic        bist_done,
  output logic        bist_fail,

  // RINGS
  output logic        ring_bist_en,
  output logic        ring0_enable,
  output logic        ring1_enable,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic [31:0] ring0_rdata,
  input  logic [31:0] ring1_rdata,

  // TAP TABLE
  output logic        table_bist_en,
  output logic        table_enable,
  output logic        table_write,
  output logic [8:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata      // the equalizer's read capture
);

  // Samples can still reach a ring a few cycles after they are stopped, so the engine waits this long.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    SETTLE,
    RUN,
    STOP
  } state_t;

  state_t      state;
  logic [2:0]  settle;
  logic        ring_sel;               // ring of the read that the macros take this cycle
  logic [31:0] ring_rdata_q;           // read capture at the ring macros

  logic        engine_busy;
  logic        engine_done;
  logic        engine_fail;
  logic        engine_bist_en;
  logic        engine_enable;
  logic        engine_write;
  logic [8:0]  engine_addr;
  logic [95:0] engine_wdata;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      settle <= '0;
    end else if (!bist_start && (state != IDLE)) begin
      state <= engine_busy ? STOP : IDLE;
    end else begin
      case (state)
        IDLE: begin
          settle <= '0;
          if (bist_start) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (idle) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle <= settle + 3'd1;
          if (settle == SETTLE_CYCLES) begin
            state <= RUN;
          end
        end

        // Results hold until bist_start falls
        RUN: begin
          state <= RUN;
        end

        STOP: begin
          if (!engine_busy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hold      = (state != IDLE);
  assign active    = (state != IDLE) && (state != WAIT_IDLE);
  assign bist_done = engine_done && (state == RUN);
  assign bist_fail = bist_done && engine_fail;

  // ENGINE
  // Words 0 to 255 are ring 0 and words 256 to 511 ring 1, each beside the table word of the same address.
  brx_mbist #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (96)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (state == RUN),
    .busy       (engine_busy),
    .done       (engine_done),
    .fail       (engine_fail),
    .bist_en    (engine_bist_en),
    .mem_enable (engine_enable),
    .mem_write  (engine_write),
    .mem_addr   (engine_addr),
    .mem_wdata  (engine_wdata),
    .mem_rdata  ({ring_rdata_q, table_rdata})
  );

  assign ring_bist_en  = engine_bist_en;
  assign ring0_enable  = engine_enable && !engine_addr[8];
  assign ring1_enable  = engine_enable && engine_addr[8];
  assign ring_write    = engine_write;
  assign ring_addr     = engine_addr[7:0];
  assign ring_wdata    = engine_wdata[95:64];
  assign table_bist_en = engine_bist_en;
  assign table_enable  = engine_enable;
  assign table_write   = engine_write;
  assign table_addr    = engine_addr;
  assign table_wdata   = engine_wdata[63:0];

  // READ CAPTURE
  // The ring capture loads every cycle from the selected macro. The table's
  // capture is the equalizer's own register, which also loads every cycle, so
  // both words line up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_sel     <= 1'b0;
      ring_rdata_q <= '0;
    end else begin
      ring_sel     <= engine_addr[8];
      ring_rdata_q <= ring_sel ? ring1_rdata : ring0_rdata;
    end
  end

endmodule
