// Memory BIST of the top's three memories and sequencing of the partitions' engines.
module brx_chip_bist (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             bist_en_in,        // pad, static

  // TOP MEMORIES: descriptor queue low and high, output FIFO
  output logic [2:0]       mem_bist_en,
  output logic [2:0]       mem_enable,
  output logic [2:0]       mem_write,
  output logic [2:0][7:0]  mem_addr,
  output logic [2:0][31:0] mem_wdata,
  input  logic [2:0][31:0] mem_rdata,         // registered at the macros
  output logic             mem_hold,          // functional accesses wait

  // PARTITIONS
  output logic             bist_start,
  input  logic [3:0]       part_done,
  input  logic [3:0]       part_fail,

  // RESULT
  output logic             bist_done,
  output logic             bist_fail
);

  logic       run;
  logic [1:0] engine_busy;
  logic [1:0] engine_done;
  logic [1:0] engine_fail;

  brx_sync u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_en_in),
    .q     (run)
  );

  // ENGINES
  // The two queue memories share one engine as a single memory of 64-bit
  // words, since they are always read and written together. The output FIFO
  // at the spine's east end has its own.
  logic        queue_enable;
  logic        queue_write;
  logic [7:0]  queue_addr;
  logic [63:0] queue_wdata;
  logic        queue_bist_en;

  brx_mbist #(
    .ADDR_WIDTH   (8),
    .DATA_WIDTH   (64),
    .READ_LATENCY (2)
  ) u_queue_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (run),
    .busy       (engine_busy[0]),
    .done       (engine_done[0]),
    .fail       (engine_fail[0]),
    .bist_en    (queue_bist_en),
    .mem_enable (queue_enable),
    .mem_write  (queue_write),
    .mem_addr   (queue_addr),
    .mem_wdata  (queue_wdata),
    .mem_rdata  ({mem_rdata[1], mem_rdata[0]})
  );

  assign mem_bist_en[1:0] = {2{queue_bist_en}};
  assign mem_enable[1:0]  = {2{queue_enable}};
  assign mem_write[1:0]   = {2{queue_write}};
  assign mem_addr[1:0]    = {2{queue_addr}};
  assign mem_wdata[1:0]   = queue_wdata;

  brx_mbist #(
    .ADDR_WIDTH   (8),
    .DATA_WIDTH   (32),
    .READ_LATENCY (2)
  ) u_fifo_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (run),
    .busy       (engine_busy[1]),
    .done       (engine_done[1]),
    .fail       (engine_fail[1]),
    .bist_en    (mem_bist_en[2]),
    .mem_enable (mem_enable[2]),
    .mem_write  (mem_write[2]),
    .mem_addr   (mem_addr[2]),
    .mem_wdata  (mem_wdata[2]),
    .mem_rdata  (mem_rdata[2])
  );

  // FUNCTIONAL HOLD
  // Functional accesses stop from the first cycle of a run until every engine
  // is idle again, which keeps them two cycles clear of each change of a
  // macro's BIST enable.
  assign mem_hold = run || (engine_busy != 2'd0);

  // RESULT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      bist_start <= run;
      bist_done  <= run && (engine_done == 2'b11) && (part_done == 4'b1111);
      bist_fail  <= run && ((engine_fail != 2'd0) || (part_fail != 4'd0));
    end
  end

endmodule
