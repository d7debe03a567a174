// Pad ring: a pad cell for every chip port, and the core and I/O supply pads.
module brx_pads (
  // PADS
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       smp_rst_n,
  input  logic       smp_clk,
  input  logic [9:0] smp_i,
  input  logic [9:0] smp_q,
  input  logic       smp_frame,
  input  logic       smp_desc,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  input  logic       bist_en,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_frame,
  output logic       spi_miso,
  output logic [7:0] scan_out,
  output logic       bist_done,
  output logic       bist_fail,

  // CORE SIDE
  output logic       core_clk_p2c,
  output logic       core_rst_n_p2c,
  output logic       smp_rst_n_p2c,
  output logic       smp_clk_p2c,
  output logic [9:0] smp_i_p2c,
  output logic [9:0] smp_q_p2c,
  output logic       smp_frame_p2c,
  output logic       smp_desc_p2c,
  output logic       spi_sclk_p2c,
  output logic       spi_cs_n_p2c,
  output logic       spi_mosi_p2c,
  output logic       test_mode_p2c,
  output logic       scan_en_p2c,
  output logic [7:0] scan_in_p2c,
  output logic       bist_en_p2c,
  input  logic       out_clk_c2p,
  input  logic [7:0] out_data_c2p,
  input  logic       out_frame_c2p,
  input  logic       spi_miso_c2p,
  input  logic [7:0] scan_out_c2p,
  input  logic       bist_done_c2p,
  input  logic       bist_fail_c2p
);

  // INPUT PAD NETS
  // An input pad's pad pin is inout, so each input port reaches its pad
  // through a net of its own, which the simulator can take as driven.
  wire core_clk_pad;
  wire core_rst_n_pad;
  wire smp_rst_n_pad;
  wire smp_clk_pad;
  wire smp_i_0_pad;
  wire smp_i_1_pad;
  wire smp_i_2_pad;
  wire smp_i_3_pad;
  wire smp_i_4_pad;
  wire smp_i_5_pad;
  wire smp_i_6_pad;
  wire smp_i_7_pad;
  wire smp_i_8_pad;
  wire smp_i_9_pad;
  wire smp_q_0_pad;
  wire smp_q_1_pad;
  wire smp_q_2_pad;
  wire smp_q_3_pad;
  wire smp_q_4_pad;
  wire smp_q_5_pad;
  wire smp_q_6_pad;
  wire smp_q_7_pad;
  wire smp_q_8_pad;
  wire smp_q_9_pad;
  wire smp_frame_pad;
  wire smp_desc_pad;
  wire spi_sclk_pad;
  wire spi_cs_n_pad;
  wire spi_mosi_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire scan_in_0_pad;
  wire scan_in_1_pad;
  wire scan_in_2_pad;
  wire scan_in_3_pad;
  wire scan_in_4_pad;
  wire scan_in_5_pad;
  wire scan_in_6_pad;
  wire scan_in_7_pad;
  wire bist_en_pad;

  assign core_clk_pad   = core_clk;
  assign core_rst_n_pad = core_rst_n;
  assign smp_rst_n_pad  = smp_rst_n;
  assign smp_clk_pad    = smp_clk;
  assign smp_i_0_pad    = smp_i[0];
  assign smp_i_1_pad    = smp_i[1];
  assign smp_i_2_pad    = smp_i[2];
  assign smp_i_3_pad    = smp_i[3];
  assign smp_i_4_pad    = smp_i[4];
  assign smp_i_5_pad    = smp_i[5];
  assign smp_i_6_pad    = smp_i[6];
  assign smp_i_7_pad    = smp_i[7];
  assign smp_i_8_pad    = smp_i[8];
  assign smp_i_9_pad    = smp_i[9];
  assign smp_q_0_pad    = smp_q[0];
  assign smp_q_1_pad    = smp_q[1];
  assign smp_q_2_pad    = smp_q[2];
  assign smp_q_3_pad    = smp_q[3];
  assign smp_q_4_pad    = smp_q[4];
  assign smp_q_5_pad    = smp_q[5];
  assign smp_q_6_pad    = smp_q[6];
  assign smp_q_7_pad    = smp_q[7];
  assign smp_q_8_pad    = smp_q[8];
  assign smp_q_9_pad    = smp_q[9];
  assign smp_frame_pad  = smp_frame;
  assign smp_desc_pad   = smp_desc;
  assign spi_sclk_pad   = spi_sclk;
  assign spi_cs_n_pad   = spi_cs_n;
  assign spi_mosi_pad   = spi_mosi;
  assign test_mode_pad  = test_mode;
  assign scan_en_pad    = scan_en;
  assign scan_in_0_pad  = scan_in[0];
  assign scan_in_1_pad  = scan_in[1];
  assign scan_in_2_pad  = scan_in[2];
  assign scan_in_3_pad  = scan_in[3];
  assign scan_in_4_pad  = scan_in[4];
  assign scan_in_5_pad  = scan_in[5];
  assign scan_in_6_pad  = scan_in[6];
  assign scan_in_7_pad  = scan_in[7];
  assign bist_en_pad    = bist_en;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_core_clk   (.pad (core_clk_pad), .p2c (core_clk_p2c));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad (core_rst_n_pad), .p2c (core_rst_n_p2c));
  sg13g2_IOPadIn u_pad_smp_rst_n  (.pad (smp_rst_n_pad), .p2c (smp_rst_n_p2c));
  sg13g2_IOPadIn u_pad_smp_clk    (.pad (smp_clk_pad), .p2c (smp_clk_p2c));
  sg13g2_IOPadIn u_pad_smp_i_0    (.pad (smp_i_0_pad), .p2c (smp_i_p2c[0]));
  sg13g2_IOPadIn u_pad_smp_i_1    (.pad (smp_i_1_pad), .p2c (smp_i_p2c[1]));
  sg13g2_IOPadIn u_pad_smp_i_2    (.pad (smp_i_2_pad), .p2c (smp_i_p2c[2]));
  sg13g2_IOPadIn u_pad_smp_i_3    (.pad (smp_i_3_pad), .p2c (smp_i_p2c[3]));
  sg13g2_IOPadIn u_pad_smp_i_4    (.pad (smp_i_4_pad), .p2c (smp_i_p2c[4]));
  sg13g2_IOPadIn u_pad_smp_i_5    (.pad (smp_i_5_pad), .p2c (smp_i_p2c[5]));
  sg13g2_IOPadIn u_pad_smp_i_6    (.pad (smp_i_6_pad), .p2c (smp_i_p2c[6]));
  sg13g2_IOPadIn u_pad_smp_i_7    (.pad (smp_i_7_pad), .p2c (smp_i_p2c[7]));
  sg13g2_IOPadIn u_pad_smp_i_8    (.pad (smp_i_8_pad), .p2c (smp_i_p2c[8]));
  sg13g2_IOPadIn u_pad_smp_i_9    (.pad (smp_i_9_pad), .p2c (smp_i_p2c[9]));
  sg13g2_IOPadIn u_pad_smp_q_0    (.pad (smp_q_0_pad), .p2c (smp_q_p2c[0]));
  sg13g2_IOPadIn u_pad_smp_q_1    (.pad (smp_q_1_pad), .p2c (smp_q_p2c[1]));
  sg13g2_IOPadIn u_pad_smp_q_2    (.pad (smp_q_2_pad), .p2c (smp_q_p2c[2]));
  sg13g2_IOPadIn u_pad_smp_q_3    (.pad (smp_q_3_pad), .p2c (smp_q_p2c[3]));
  sg13g2_IOPadIn u_pad_smp_q_4    (.pad (smp_q_4_pad), .p2c (smp_q_p2c[4]));
  sg13g2_IOPadIn u_pad_smp_q_5    (.pad (smp_q_5_pad), .p2c (smp_q_p2c[5]));
  sg13g2_IOPadIn u_pad_smp_q_6    (.pad (smp_q_6_pad), .p2c (smp_q_p2c[6]));
  sg13g2_IOPadIn u_pad_smp_q_7    (.pad (smp_q_7_pad), .p2c (smp_q_p2c[7]));
  sg13g2_IOPadIn u_pad_smp_q_8    (.pad (smp_q_8_pad), .p2c (smp_q_p2c[8]));
  sg13g2_IOPadIn u_pad_smp_q_9    (.pad (smp_q_9_pad), .p2c (smp_q_p2c[9]));
  sg13g2_IOPadIn u_pad_smp_frame  (.pad (smp_frame_pad), .p2c (smp_frame_p2c));
  sg13g2_IOPadIn u_pad_smp_desc   (.pad (smp_desc_pad), .p2c (smp_desc_p2c));
  sg13g2_IOPadIn u_pad_spi_sclk   (.pad (spi_sclk_pad), .p2c (spi_sclk_p2c));
  sg13g2_IOPadIn u_pad_spi_cs_n   (.pad (spi_cs_n_pad), .p2c (spi_cs_n_p2c));
  sg13g2_IOPadIn u_pad_spi_mosi   (.pad (spi_mosi_pad), .p2c (spi_mosi_p2c));
  sg13g2_IOPadIn u_pad_test_mode  (.pad (test_mode_pad), .p2c (test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en    (.pad (scan_en_pad), .p2c (scan_en_p2c));
  sg13g2_IOPadIn u_pad_scan_in_0  (.pad (scan_in_0_pad), .p2c (scan_in_p2c[0]));
  sg13g2_IOPadIn u_pad_scan_in_1  (.pad (scan_in_1_pad), .p2c (scan_in_p2c[1]));
  sg13g2_IOPadIn u_pad_scan_in_2  (.pad (scan_in_2_pad), .p2c (scan_in_p2c[2]));
  sg13g2_IOPadIn u_pad_scan_in_3  (.pad (scan_in_3_pad), .p2c (scan_in_p2c[3]));
  sg13g2_IOPadIn u_pad_scan_in_4  (.pad (scan_in_4_pad), .p2c (scan_in_p2c[4]));
  sg13g2_IOPadIn u_pad_scan_in_5  (.pad (scan_in_5_pad), .p2c (scan_in_p2c[5]));
  sg13g2_IOPadIn u_pad_scan_in_6  (.pad (scan_in_6_pad), .p2c (scan_in_p2c[6]));
  sg13g2_IOPadIn u_pad_scan_in_7  (.pad (scan_in_7_pad), .p2c (scan_in_p2c[7]));
  sg13g2_IOPadIn u_pad_bist_en    (.pad (bist_en_pad), .p2c (bist_en_p2c));

  // OUTPUT PADS
  // The output bus drives 10 pF at 65 MHz, so it takes the strongest driver.
  sg13g2_IOPadOut30mA u_pad_out_clk    (.pad (out_clk), .c2p (out_clk_c2p));
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad (out_data[0]), .c2p (out_data_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad (out_data[1]), .c2p (out_data_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad (out_data[2]), .c2p (out_data_c2p[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad (out_data[3]), .c2p (out_data_c2p[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad (out_data[4]), .c2p (out_data_c2p[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad (out_data[5]), .c2p (out_data_c2p[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad (out_data[6]), .c2p (out_data_c2p[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad (out_data[7]), .c2p (out_data_c2p[7]));
  sg13g2_IOPadOut30mA u_pad_out_frame  (.pad (out_frame), .c2p (out_frame_c2p));

  sg13g2_IOPadOut16mA u_pad_spi_miso   (.pad (spi_miso), .c2p (spi_miso_c2p));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (scan_out_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (scan_out_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (scan_out_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (scan_out_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad (scan_out[4]), .c2p (scan_out_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad (scan_out[5]), .c2p (scan_out_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad (scan_out[6]), .c2p (scan_out_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad (scan_out[7]), .c2p (scan_out_c2p[7]));
  sg13g2_IOPadOut16mA u_pad_bist_done  (.pad (bist_done), .c2p (bist_done_c2p));
  sg13g2_IOPadOut16mA u_pad_bist_fail  (.pad (bist_fail), .c2p (bist_fail_c2p));

  // SUPPLY PADS
  // I/O supply pair 0 sits in the south row between the two buses. The
  // others feed the ring from the north and east edges.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

endmodule
