// Round-robin result arbiter, one whole segment at a time into the output FIFO.
module brx_res_arb (
  input  logic            core_clk,
  input  logic            core_rst_n,

  // PARTITION PORTS
  input  logic [3:0]      res_req,
  output logic [3:0]      res_ready,
  input  logic [3:0]      res_valid,
  input  logic [3:0]      res_last,
  input  logic [3:0][31:0] res_data,

  // OUTPUT FIFO
  input  logic            room,         // space for a whole segment
  output logic            word_valid,
  output logic            word_last,
  output logic [31:0]     word,

  // STATUS SEGMENT COUNT
  output logic            burst_event,
  output logic [2:0]      burst_chan
);

  logic       busy;
  logic       header;
  logic [1:0] owner;
  logic [1:0] pick;

  // ROUND-ROBIN PICK
  always_comb begin
    pick = owner;
    for (int offset = 4; offset >= 1; offset--) begin
      if (res_req[2'(owner + 2'(offset))]) begin
        pick = 2'(owner + 2'(offset));
      end
    end
  end

  // GRANT
  // Only one segment is granted at a time, so the room seen here is exact.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_ready <= '0;
      busy      <= 1'b0;
      header    <= 1'b0;
      owner     <= '0;
    end else begin
      res_ready <= '0;
      if (!busy) begin
        if ((res_req != 4'd0) && room) begin
          res_ready[pick] <= 1'b1;
          busy            <= 1'b1;
          header          <= 1'b1;
          owner           <= pick;
        end
      end else if (res_valid[owner]) begin
        header <= 1'b0;
        if (res_last[owner]) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // SEGMENT WORDS
  // The partition sends its local channel in header bit 27, and its own
  // number completes the channel in bits 29:28.
  assign word_valid = busy && res_valid[owner];
  assign word_last  = res_last[owner];
  assign word       = header ? (res_data[owner] | {2'b00, owner, 28'd0}) : res_data[owner];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_event <= 1'b0;
      burst_chan  <= '0;
    end else begin
      burst_event <= word_valid && header && (res_data[owner][31:30] == 2'b01);
      burst_chan  <= {owner, res_data[owner][27]};
    end
  end

endmodule
