// Sample ring of one channel: a 256x32 macro addressed by the sample index, with its read capture.
module brx_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write,
  input  logic [23:0] write_index,       // t >> k
  input  logic [2:0]  write_step,
  input  logic [9:0]  write_i,
  input  logic [9:0]  write_q,

  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [19:0] read_data,         // valid two cycles after the read

  output logic [23:0] newest,            // n_w, index of the newest sample written
  output logic [2:0]  step,

  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_wmask,
  output logic [31:0] bist_rdata
);

  logic [31:0] macro_rdata;

  // MACRO
  brx_sram_256x32 u_sram (
    .clk         (clk),
    .enable      (write | read),
    .write       (write),
    .addr        (write ? write_index[7:0] : read_addr),
    .wdata       ({12'd0, write_i, write_q}),
    .wmask       ({32{1'b1}}),
    .rdata       (macro_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  assign bist_rdata = macro_rdata;

  // READ CAPTURE
  // The macro's data arrives late in the cycle, so it goes into this register with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_rdata[19:0];
    end
  end

  // NEWEST INDEX
  logic write_clk;

  brx_clk_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      step   <= '0;
    end else begin
      newest <= write_index;
      step   <= write_step;
    end
  end

endmodule
