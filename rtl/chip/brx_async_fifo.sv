// Asynchronous FIFO with Gray pointers, cleared side by side by each domain's reset.
module brx_async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_mode,
  input  logic             wr_peer_alive,  // read side out of reset, in wr_clk
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_alive,  // write side out of reset, in rd_clk
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int unsigned FULL_PATTERN = 3 << (ADDR_BITS - 1);

  logic [ADDR_BITS:0]            wr_bin;
  logic [ADDR_BITS:0]            wr_bin_next;
  logic [ADDR_BITS:0]            wr_gray;
  logic [ADDR_BITS:0]            rd_gray_sync;
  logic                          wr_accept;
  logic [DEPTH-1:0][WIDTH-1:0]   mem;
  logic [ADDR_BITS:0]            rd_bin;
  logic [ADDR_BITS:0]            rd_bin_next;
  logic [ADDR_BITS:0]            rd_gray;
  logic [ADDR_BITS:0]            wr_gray_sync;
  logic [ADDR_BITS:0]            wr_gray_seen;
  logic                          rd_accept;

  // WRITE POINTER
  for (genvar b = 0; b <= ADDR_BITS; b++) begin : g_rd_sync
    brx_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  assign wr_full     = (wr_gray ^ rd_gray_sync) == FULL_PATTERN[ADDR_BITS:0];
  assign wr_accept   = wr_push && !wr_full && wr_peer_alive;
  assign wr_bin_next = wr_bin + 1'b1;

  // The pointers are cleared synchronously while the read side is in reset,
  // so a reset of the other domain never reaches them asynchronously.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!wr_peer_alive) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  // The words have no reset. A word is read only after the write pointer has
  // passed it, and a reset of either side clears the pointers, so no reset
  // needs to reach a word from the other clock domain. Each word's clock runs
  // only for the write that fills it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             word_write;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_write = wr_accept && (wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(e));

    brx_clk_gate u_gate (
      .clk       (wr_clk),
      .enable    (word_write),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign mem[e] = word;
  end

  // READ POINTER
  for (genvar b = 0; b <= ADDR_BITS; b++) begin : g_wr_sync
    brx_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_sync[b])
    );
  end

  // The write pointer is used one register after its synchronizer. A reset of
  // the write side moves several of its bits at once, and this stage makes
  // rd_peer_alive fall no later than that jump is seen.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
    end
  end

  assign rd_valid    = rd_peer_alive && (rd_gray != wr_gray_seen);
  assign rd_data     = mem[rd_bin[ADDR_BITS-1:0]];
  assign rd_accept   = rd_valid && rd_pop;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!rd_peer_alive) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
