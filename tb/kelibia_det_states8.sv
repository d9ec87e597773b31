// second top for the runs at 8 states; the sign-off bench instantiates the design as it is configured, so the size
// is set from outside the bench
module kelibia_det_states8;

  defparam kelibia_det_tb.dut.STATES = 8;

endmodule
