// Writer, reader and scoreboard around one asynchronous FIFO under test.
`timescale 1ns/1ps
module tb_fifo_lane #(
  parameter int ADDR_BITS = 4,
  parameter int PUSH_GAP  = 1    // sample clocks from one push to the next
) (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_peer_alive,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_peer_alive,
  input  logic core_rst_pad,
  input  logic smp_rst_pad,
  input  bit   pop_always
);

  localparam real GRACE_NS = 4 * 12.207;

  logic        push = 1'b0;
  logic [15:0] wdata = '0;
  logic        full;
  logic        valid;
  logic [15:0] rdata;
  logic        pop = 1'b0;

  brx_async_fifo #(
    .WIDTH     (16),
    .ADDR_BITS (ADDR_BITS)
  ) u_fifo (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .test_mode     (1'b0),
    .wr_peer_alive (wr_peer_alive),
    .wr_push       (push),
    .wr_data       (wdata),
    .wr_full       (full),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_peer_alive (rd_peer_alive),
    .rd_valid      (valid),
    .rd_data       (rdata),
    .rd_pop        (pop)
  );

  int  errors = 0;
  int  reads = 0;
  int  writes = 0;
  int  drops = 0;
  real write_time [int];
  real reset_time = -1.0e9;
  real wr_reset_time = -1.0e9;
  real rd_reset_time = -1.0e9;
  int  last_value = -1;
  int  gap = 0;

  task automatic fail(input string what);
    errors++;
    $error("%m: %s at %0t", what, $realtime);
  endtask

  always @(negedge core_rst_pad) begin
    reset_time    = $realtime;
    rd_reset_time = $realtime;
  end

  always @(negedge smp_rst_pad) begin
    reset_time    = $realtime;
    wr_reset_time = $realtime;
  end

  // WRITER
  // Every accepted word carries the next value of one counter that never
  // restarts, so the reader can tell lost, repeated and stale words apart.
  always @(posedge wr_clk) begin
    if (wr_rst_n && push && !full && wr_peer_alive) begin
      if (!rd_rst_n && ($realtime > rd_reset_time + GRACE_NS)) begin
        fail("write taken while the read side is in reset");
      end
      write_time[int'(wdata)] = $realtime;
      writes++;
      wdata <= wdata + 16'd1;
    end else if (wr_rst_n && push && full && wr_peer_alive) begin
      drops++;
    end
    gap = (gap + 1) % PUSH_GAP;
    push <= (gap == 0);
  end

  // READER
  // Words may be lost only where a reset came after the last word read.
  always @(posedge rd_clk) begin
    if (rd_rst_n && valid && pop) begin
      if (!wr_rst_n && ($realtime > wr_reset_time + GRACE_NS)) begin
        fail("read taken while the write side is in reset");
      end
      if (int'(rdata) <= last_value) begin
        fail($sformatf("word %0d repeated or out of order after %0d", rdata, last_value));
      end else if ((int'(rdata) != last_value + 1) && (last_value >= 0) && (reset_time < write_time[last_value])) begin
        fail($sformatf("word %0d read after %0d with no reset between", rdata, last_value));
      end
      if (!write_time.exists(int'(rdata))) begin
        fail($sformatf("word %0d was never written", rdata));
      end else if ((write_time[int'(rdata)] < reset_time) && ($realtime > reset_time + GRACE_NS)) begin
        fail($sformatf("stale word %0d written before the reset at %0t", rdata, reset_time));
      end
      last_value = int'(rdata);
      reads++;
    end
    pop <= pop_always || ($urandom_range(0, 1) != 0);
  end

endmodule
