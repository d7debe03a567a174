// The acquisition unit test with a weak burst right after a loud one of the same channel, to be found at its own timing.
module tb_brx_acq_after;

  tb_brx_acq #(.SCENARIO("after"), .NAME("tb_brx_acq_after")) bench ();

endmodule
