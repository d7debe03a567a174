// Memory of the BIST port's behaviour with one injected fault and a read register.
module tb_fault_mem #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter int FAULT      = 0,  // 0 none, 1 stuck at 0, 2 stuck at 1, 3 inversion coupling, 4 bits of one word coupled
  parameter int VICTIM     = 37,
  parameter int AGGRESSOR  = 200,
  parameter int BIT        = 5
) (
  input  logic                  clk,
  input  logic                  bist_en,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  output logic [DATA_WIDTH-1:0] rdata,
  output int                    operations = 0
);

  logic [DATA_WIDTH-1:0] memory [2**ADDR_WIDTH];
  logic [DATA_WIDTH-1:0] dout;
  logic [DATA_WIDTH-1:0] stored;

  always_comb begin
    stored = wdata;
    if (FAULT == 1 && addr == ADDR_WIDTH'(VICTIM)) begin
      stored[BIT] = 1'b0;
    end
    if (FAULT == 2 && addr == ADDR_WIDTH'(VICTIM)) begin
      stored[BIT] = 1'b1;
    end
    // Bit BIT+1 follows bit BIT whenever the two are written unequal and BIT is 1.
    if (FAULT == 4 && addr == ADDR_WIDTH'(VICTIM) && wdata[BIT] && !wdata[BIT+1]) begin
      stored[BIT+1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en && enable) begin
      operations <= operations + 1;
      if (write) begin
        memory[addr] <= stored;
        if (FAULT == 3 && addr == ADDR_WIDTH'(AGGRESSOR) && (wdata[BIT] != memory[addr][BIT])) begin
          memory[VICTIM][BIT] <= ~memory[VICTIM][BIT];
        end
      end else begin
        dout <= memory[addr];
      end
    end
    rdata <= dout;
  end

endmodule
