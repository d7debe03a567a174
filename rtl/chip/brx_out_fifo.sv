// Output memory of segment slots, four a channel in one 256x32 macro, read out a whole segment at a time.
module brx_out_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_hold,      // memory BIST owns the macro
  input  logic        out_phase,     // the next core_clk edge is not an out_div_clk edge

  // FROM THE COLLECTOR
  input  logic        write_turn,    // reads wait for the other cycles
  input  logic        word_valid,
  input  logic        word_last,     // header, which closes the segment
  input  logic [2:0]  word_chan,
  input  logic [31:0] word,
  output logic [7:0]  room,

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

  // SLOT POINTERS
  // A segment's slot is eight words at {channel, slot, index}: the header at index 0 and the payload
  // words after it. Payload words are written as they come and the header last, which commits the
  // slot, so the reader only sees whole segments. A header of no words drops the open slot's words.
  // The partitions leave the segment number to be filled in here, and a status segment ends the burst.
  logic [2:0] wr_slot [8];           // with a wrap bit
  logic [2:0] rd_slot [8];
  logic [2:0] index [8];             // payload words in the open slot
  logic [7:0] number [8];            // next segment number of the burst
  logic [7:0] pending;
  logic       commit;
  logic       forget;
  logic [7:0] wr_addr;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      room[c]    = !mem_hold && (wr_slot[c] != {!rd_slot[c][2], rd_slot[c][1:0]});
      pending[c] = wr_slot[c] != rd_slot[c];
    end
  end

  assign commit  = word_valid && word_last && (word[2:0] != 3'd0);
  assign forget  = word_valid && word_last && (word[2:0] == 3'd0);
  assign wr_addr = {word_chan, wr_slot[word_chan][1:0], word_last ? 3'd0 : (index[word_chan] + 3'd1)};

  // READER
  // Channels are read in turn, partitions first, so that order i holds partition i[1:0] and channel i[2].
  logic       take_seen;
  logic       take;
  logic [1:0] read_flight;
  logic       read_issue;
  logic       read_end;
  logic       arrived;
  logic       arrived_next;
  logic       rd_active;
  logic [2:0] rd_chan;
  logic [2:0] rd_index;
  logic [2:0] rd_count;
  logic [2:0] count_now;
  logic [2:0] turn;
  logic [2:0] pick;
  logic       pick_valid;

  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int offset = 7; offset >= 0; offset--) begin
      logic [2:0] order;
      order = turn + 3'(offset);
      if (pending[{order[1:0], order[2]}]) begin
        pick       = order;
        pick_valid = 1'b1;
      end
    end
  end

  // The header is in out_word when its first payload word is read, since the macro holds its output.
  assign count_now  = (rd_index == 3'd1) ? out_word[2:0] : rd_count;
  assign read_issue = rd_active && !write_turn && !mem_hold && !out_valid && !arrived && (read_flight == 2'd0)
                      && ((rd_index == 3'd0) || (rd_index <= count_now));
  assign read_end   = read_issue && (rd_index != 3'd0) && (rd_index == count_now);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_active <= 1'b0;
      rd_chan   <= '0;
      rd_index  <= '0;
      rd_count  <= '0;
      turn      <= '0;
      for (int c = 0; c < 8; c++) begin
        wr_slot[c] <= '0;
        rd_slot[c] <= '0;
        index[c]   <= '0;
        number[c]  <= '0;
      end
    end else begin
      if (word_valid) begin
        if (word_last) begin
          index[word_chan] <= '0;
        end else begin
          index[word_chan] <= index[word_chan] + 3'd1;
        end
      end
      if (commit) begin
        wr_slot[word_chan] <= wr_slot[word_chan] + 3'd1;
        if (word[30]) begin
          number[word_chan] <= '0;
        end else begin
          number[word_chan] <= number[word_chan] + 8'd1;
        end
      end

      if (!rd_active) begin
        if (pick_valid) begin
          rd_active <= 1'b1;
          rd_chan   <= {pick[1:0], pick[2]};
          rd_index  <= '0;
          turn      <= pick + 3'd1;
        end
      end else if (read_issue) begin
        rd_index <= rd_index + 3'd1;
        if (rd_index == 3'd1) begin
          rd_count <= out_word[2:0];
        end
        if (read_end) begin
          rd_active        <= 1'b0;
          rd_slot[rd_chan] <= rd_slot[rd_chan] + 3'd1;
        end
      end
    end
  end

  // READ HANDSHAKE
  // out_div_clk edges fall on core_clk edges, so take_toggle is read here
  // without a synchronizer, and each flip is seen exactly once.
  // A new word is shown only on an edge between two out_div_clk edges, so
  // the serializer samples it a whole core cycle after it changed.
  assign take         = take_toggle != take_seen;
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
      mem_enable <= (word_valid && !forget && !mem_hold) || read_issue;
      mem_write  <= word_valid;
      mem_addr   <= word_valid ? wr_addr : {rd_chan, rd_slot[rd_chan][1:0], rd_index};
    end
  end

  // The data is written only in the cycle after word_valid, so it needs no
  // enable of its own. A header takes its segment number on the way.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= word_last ? (word | {21'd0, number[word_chan], 3'd0}) : word;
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
