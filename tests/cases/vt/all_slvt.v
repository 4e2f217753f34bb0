// Bad input for the SLVT gate of the Makefile (scripts/vt_share.py with
// --max-slvt 35): every cell is SLVT, so the share is 100% and the recipe
// that pipes the script into tee must fail.
module all_slvt (
  input  a,
  output y
);
  wire n;
  INVx1_ASAP7_75t_SL i1 (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL i2 (.A(n), .Y(y));
endmodule
