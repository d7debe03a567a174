// Bond pad of the pad ring, which has no function to simulate.
module bondpad_70x70 (
  inout wire pad
);
endmodule
