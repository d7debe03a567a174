// Memory self-test of the partition: both rings in turn beside the tap table.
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
  input  logic [63:0] table_rdata
);

  // Samples can still reach a ring a few cycles after they are stopped, so the engines wait this long.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    SETTLE,
    RING0,
    RING_GAP,
    RING1,
    RINGS_DONE,
    FINISHED,
    STOP
  } state_t;

  state_t      state;
  logic [2:0]  settle;
  logic        ring_sel;
  logic        ring_fail;
  logic [31:0] ring_rdata_q;           // read captures at the macros
  logic [63:0] table_rdata_q;

  logic ring_start;
  logic ring_busy;
  logic ring_done;
  logic ring_engine_fail;
  logic ring_enable;
  logic table_start;
  logic table_busy;
  logic table_done;
  logic table_engine_fail;

  assign ring_start  = (state == RING0) || (state == RING1);
  assign table_start = (state == RING0) || (state == RING_GAP) || (state == RING1)
                       || (state == RINGS_DONE) || (state == FINISHED);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      settle    <= '0;
      ring_sel  <= 1'b0;
      ring_fail <= 1'b0;
    end else if (!bist_start && (state != IDLE)) begin
      state <= STOP;
      if (!ring_busy && !table_busy) begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE: begin
          settle    <= '0;
          ring_sel  <= 1'b0;
          ring_fail <= 1'b0;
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
            state <= RING0;
          end
        end

        RING0: begin
          if (ring_done) begin
            ring_fail <= ring_engine_fail;
            state     <= RING_GAP;
          end
        end

        RING_GAP: begin
          if (!ring_busy) begin
            ring_sel <= 1'b1;
            state    <= RING1;
          end
        end

        RING1: begin
          if (ring_done) begin
            ring_fail <= ring_fail | ring_engine_fail;
            state     <= RINGS_DONE;
          end
        end

        RINGS_DONE: begin
          if (table_done && !ring_busy) begin
            state <= FINISHED;
          end
        end

        // Results hold until bist_start falls
        FINISHED: begin
          state <= FINISHED;
        end

        STOP: begin
          if (!ring_busy && !table_busy) begin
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
  assign bist_done = (state == FINISHED);
  assign bist_fail = (state == FINISHED) && (ring_fail || table_engine_fail);

  // READ CAPTURES
  // Both are filled every cycle from the macro pins; only the ring capture has a select in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rdata_q  <= '0;
      table_rdata_q <= '0;
    end else begin
      ring_rdata_q  <= ring_sel ? ring1_rdata : ring0_rdata;
      table_rdata_q <= table_rdata;
    end
  end

  // ENGINES
  brx_mbist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_ring_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (ring_start),
    .busy       (ring_busy),
    .done       (ring_done),
    .fail       (ring_engine_fail),
    .bist_en    (ring_bist_en),
    .mem_enable (ring_enable),
    .mem_write  (ring_write),
    .mem_addr   (ring_addr),
    .mem_wdata  (ring_wdata),
    .mem_rdata  (ring_rdata_q)
  );

  assign ring0_enable = ring_enable && !ring_sel;
  assign ring1_enable = ring_enable && ring_sel;

  brx_mbist #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_table_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (table_start),
    .busy       (table_busy),
    .done       (table_done),
    .fail       (table_engine_fail),
    .bist_en    (table_bist_en),
    .mem_enable (table_enable),
    .mem_write  (table_write),
    .mem_addr   (table_addr),
    .mem_wdata  (table_wdata),
    .mem_rdata  (table_rdata_q)
  );

endmodule
