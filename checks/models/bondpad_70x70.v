// Bond pad of the pad ring: a metal opening with no logic.
module bondpad_70x70 (
  input pad
);
endmodule
