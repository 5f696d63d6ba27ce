// Empty model of the bond pad cell that the pad ring places beside every pad cell.
module bondpad_70x70 (
  input wire pad
);

endmodule
