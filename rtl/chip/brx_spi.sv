// SPI mode 0 slave: 48-bit transactions into a holding register handed to the core by a toggle.
module brx_spi (
  input  logic        spi_clk,
  input  logic        test_mode,
  input  logic        spi_cs_rst_n,    // spi_cs_n high: bit counter and shift register only
  input  logic        spi_core_rst_n,  // core_rst_n released in spi_clk
  input  logic        spi_core_ready,  // the same release, as data
  input  logic        spi_mosi,
  output logic        spi_miso,

  // TO THE CORE
  output logic [47:0] hold_word,
  output logic        hold_toggle,

  // FROM THE CORE
  input  logic [31:0] read_data,
  input  logic        read_toggle      // core_clk, flips when read_data is loaded
);

  localparam logic [5:0] LAST_BIT = 6'd47;
  localparam logic [5:0] READ_LOAD = 6'd15;

  logic [5:0]  bit_count;
  logic [47:0] shift;
  logic        take;
  logic        read_sync;
  logic        read_seen;
  logic        read_fresh;

  // READ DATA QUALIFIER
  brx_sync u_read_sync (
    .clk   (spi_clk),
    .rst_n (spi_core_rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  assign read_fresh = read_sync != read_seen;

  always_ff @(posedge spi_clk or negedge spi_core_rst_n) begin
    if (!spi_core_rst_n) begin
      read_seen <= 1'b0;
    end else if (bit_count == READ_LOAD) begin
      read_seen <= read_sync;
    end
  end

  // BIT COUNTER AND SHIFT REGISTER
  // The read result enters the upper 32 bits after the 16th edge, so
  // spi_miso carries it during bits 31:0 while the received bits move up.
  logic shift_clk;

  brx_clk_gate u_shift_gate (
    .clk       (spi_clk),
    .enable    (bit_count <= LAST_BIT),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge spi_cs_rst_n) begin
    if (!spi_cs_rst_n) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      bit_count <= bit_count + 6'd1;
      if (bit_count == READ_LOAD) begin
        shift <= {read_fresh ? read_data : 32'd0, shift[14:0], spi_mosi};
      end else begin
        shift <= {shift[46:0], spi_mosi};
      end
    end
  end

  assign spi_miso = shift[47];

  // A transaction is taken only if the core's reset had already been released
  // at its first bit, so the first one after a core reset is always ignored.
  // A core reset during the transaction holds the synchronizer low for at
  // least one edge, which drops the transaction too.
  always_ff @(posedge spi_clk or negedge spi_cs_rst_n) begin
    if (!spi_cs_rst_n) begin
      take <= 1'b0;
    end else begin
      take <= spi_core_ready && ((bit_count == 6'd0) || take);
    end
  end

  // HOLDING REGISTER
  logic hold_load;
  logic hold_clk;

  assign hold_load = (bit_count == LAST_BIT) && take;

  brx_clk_gate u_hold_gate (
    .clk       (spi_clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge spi_core_rst_n) begin
    if (!spi_core_rst_n) begin
      hold_word   <= '0;
      hold_toggle <= 1'b0;
    end else begin
      hold_word   <= {shift[46:0], spi_mosi};
      hold_toggle <= ~hold_toggle;
    end
  end

endmodule
