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
  logic [2:0] engine_busy;
  logic [2:0] engine_done;
  logic [2:0] engine_fail;

  brx_sync u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_en_in),
    .q     (run)
  );

  // ENGINES
  for (genvar m = 0; m < 3; m++) begin : g_engine
    brx_mbist #(
      .ADDR_WIDTH   (8),
      .DATA_WIDTH   (32),
      .READ_LATENCY (2)
    ) u_mbist (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .start      (run),
      .busy       (engine_busy[m]),
      .done       (engine_done[m]),
      .fail       (engine_fail[m]),
      .bist_en    (mem_bist_en[m]),
      .mem_enable (mem_enable[m]),
      .mem_write  (mem_write[m]),
      .mem_addr   (mem_addr[m]),
      .mem_wdata  (mem_wdata[m]),
      .mem_rdata  (mem_rdata[m])
    );
  end

  // FUNCTIONAL HOLD
  // Functional accesses stop from the first cycle of a run until every engine
  // is idle again, which keeps them two cycles clear of each change of a
  // macro's BIST enable.
  assign mem_hold = run || (engine_busy != 3'd0);

  // RESULT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_start <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      bist_start <= run;
      bist_done  <= run && (engine_done == 3'b111) && (part_done == 4'b1111);
      bist_fail  <= run && ((engine_fail != 3'd0) || (part_fail != 4'd0));
    end
  end

endmodule
