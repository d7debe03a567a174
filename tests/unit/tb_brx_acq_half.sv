// The acquisition unit test with random patterns and every burst half-way between two samples.
module tb_brx_acq_half;

  tb_brx_acq #(.HALF_SAMPLE(1'b1), .NAME("tb_brx_acq_half")) bench ();

endmodule
