// Descriptor queue: eight per-channel rings of 32 entries in two 256x32 memories.
module brx_dsc_queue (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            test_mode,
  input  logic            flush,          // sample domain in reset
  input  logic            mem_hold,       // memory BIST owns the macros

  // FROM THE DESCRIPTOR FIFO
  input  logic            in_valid,
  input  logic [57:0]     in_data,
  output logic            in_pop,
  output logic            overflow,

  // TO THE SCHEDULER
  output logic [7:0]      nonempty,
  input  logic            rd_req,
  input  logic [2:0]      rd_chan,
  output logic            rd_grant,
  output logic [63:0]     rd_data,        // head entry, from three cycles after rd_grant
  input  logic            pop,
  input  logic [2:0]      pop_chan,

  // MEMORY BIST
  input  logic [1:0]      bist_en,
  input  logic [1:0]      bist_enable,
  input  logic [1:0]      bist_write,
  input  logic [1:0][7:0] bist_addr,
  input  logic [1:0][31:0] bist_wdata
);

  logic [7:0][5:0] head;
  logic [7:0][5:0] tail;
  logic            pending;       // a descriptor waits in mem_wdata for its ring
  logic [2:0]      entry_chan;
  logic            entry_full;
  logic            write;
  logic [54:0]     mem_wdata;

  // INTAKE
  // A descriptor is registered here first, then written to its ring or
  // dropped as an overflow in the next cycle. A ring is full when its
  // pointers differ in the wrap bit alone.
  assign in_pop     = in_valid && !pending && !flush && !mem_hold;
  assign entry_full = (tail[entry_chan] ^ head[entry_chan]) == 6'b100000;
  assign write      = pending && !entry_full && !flush && !mem_hold;
  assign overflow   = pending && entry_full && !flush && !mem_hold;
  assign rd_grant   = rd_req && !write && !flush && !mem_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending    <= 1'b0;
      entry_chan <= '0;
    end else if (flush) begin
      pending <= 1'b0;
    end else if (in_pop) begin
      pending    <= 1'b1;
      entry_chan <= in_data[57:55];
    end else if (write || overflow) begin
      pending <= 1'b0;
    end
  end

  // An entry holds the descriptor without its channel, which the ring gives.
  // It may wait here through a BIST run, so it has a clock gate of its own.
  logic wdata_clk;

  brx_clk_gate u_wdata_gate (
    .clk       (core_clk),
    .enable    (in_pop),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= in_data[54:0];
    end
  end

  // RING POINTERS
  // One ring is written and one read a cycle at most, so the eight rings share
  // one incrementer for each pointer.
  logic [5:0] tail_next;
  logic [5:0] head_next;

  assign tail_next = tail[entry_chan] + 6'd1;
  assign head_next = head[pop_chan] + 6'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (write && (entry_chan == 3'(c))) begin
          tail[c] <= tail_next;
        end
        if (pop && (pop_chan == 3'(c))) begin
          head[c] <= head_next;
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_nonempty
    assign nonempty[c] = head[c] != tail[c];
  end

  // MEMORY COMMAND
  logic       mem_enable;
  logic       mem_write;
  logic [7:0] mem_addr;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_addr   <= '0;
    end else begin
      mem_enable <= write || rd_grant;
      mem_write  <= write;
      mem_addr   <= write ? {entry_chan, tail[entry_chan][4:0]} : {rd_chan, head[rd_chan][4:0]};
    end
  end

  // MEMORIES
  logic [63:0] mem_rdata;

  brx_sram_256x32 u_sram_low (
    .clk         (core_clk),
    .enable      (mem_enable),
    .write       (mem_write),
    .addr        (mem_addr),
    .wdata       (mem_wdata[31:0]),
    .wmask       ('1),
    .rdata       (mem_rdata[31:0]),
    .bist_en     (bist_en[0]),
    .bist_enable (bist_enable[0]),
    .bist_write  (bist_write[0]),
    .bist_addr   (bist_addr[0]),
    .bist_wdata  (bist_wdata[0]),
    .bist_wmask  ('1)
  );

  brx_sram_256x32 u_sram_high (
    .clk         (core_clk),
    .enable      (mem_enable),
    .write       (mem_write),
    .addr        (mem_addr),
    .wdata       ({9'd0, mem_wdata[54:32]}),
    .wmask       ('1),
    .rdata       (mem_rdata[63:32]),
    .bist_en     (bist_en[1]),
    .bist_enable (bist_enable[1]),
    .bist_write  (bist_write[1]),
    .bist_addr   (bist_addr[1]),
    .bist_wdata  (bist_wdata[1]),
    .bist_wmask  ('1)
  );

  // Read data goes straight into this register, which the BIST engines also
  // compare, because the macros leave little of the cycle after their output.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= mem_rdata;
    end
  end

endmodule
