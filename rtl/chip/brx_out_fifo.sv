// Output FIFO of segment words in one 256x32 memory, released a whole segment at a time.
module brx_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_hold,      // memory BIST owns the macro
  input  logic        out_phase,     // the next core_clk edge is not an out_div_clk edge

  // FROM THE ARBITER
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [31:0] word,
  output logic        room,

  // TO THE SERIALIZER
  output logic        out_valid,
  output logic [31:0] out_word,
  input  logic        take_toggle,   // out_div_clk, flips on every word taken

  // MEMORY BIST
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  localparam logic [8:0] ROOM_LIMIT = 9'd251;

  logic [8:0] wr_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] rd_ptr;
  logic [8:0] used;
  logic       take_seen;
  logic       take;
  logic [1:0] read_flight;
  logic       read_issue;
  logic       arrived;
  logic       arrived_next;

  // POINTERS
  // The reader sees words only up to the last segment end, so a segment
  // starts on the bus only when all its words are stored.
  assign used       = wr_ptr - rd_ptr;
  assign room       = !mem_hold && (used <= ROOM_LIMIT);
  assign take       = take_toggle != take_seen;
  assign read_issue = !word_valid && !mem_hold && !out_valid && !arrived && (read_flight == 2'd0) && (commit_ptr != rd_ptr);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      rd_ptr     <= '0;
    end else begin
      if (word_valid) begin
        wr_ptr <= wr_ptr + 9'd1;
        if (word_last) begin
          commit_ptr <= wr_ptr + 9'd1;
        end
      end
      if (read_issue) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
    end
  end

  // READ HANDSHAKE
  // out_div_clk edges fall on core_clk edges, so take_toggle is read here
  // without a synchronizer, and each flip is seen exactly once.
  // A new word is shown only on an edge between two out_div_clk edges, so
  // the serializer samples it a whole core cycle after it changed.
  assign arrived_next = read_flight[1] || arrived;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      take_seen   <= 1'b0;
      read_flight <= '0;
      arrived     <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      take_seen   <= take_toggle;
      read_flight <= {read_flight[0], read_issue};
      arrived     <= arrived_next && !out_phase;
      if (arrived_next && out_phase) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
    end
  end

  // MEMORY COMMAND
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_addr   <= '0;
    end else begin
      mem_enable <= (word_valid && !mem_hold) || read_issue;
      mem_write  <= word_valid;
      mem_addr   <= word_valid ? wr_ptr[7:0] : rd_ptr[7:0];
    end
  end

  // The data is written only in the cycle after word_valid, so it needs no
  // enable of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= word;
    end
  end

  brx_sram_256x32 u_sram (
    .clk         (core_clk),
    .enable      (mem_enable),
    .write       (mem_write),
    .addr        (mem_addr),
    .wdata       (mem_wdata),
    .wmask       ('1),
    .rdata       (mem_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  ('1)
  );

  // The macro holds its output until the next read, and the next read waits
  // for the word to be taken, so this register holds the word as well.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_word <= '0;
    end else begin
      out_word <= mem_rdata;
    end
  end

endmodule
