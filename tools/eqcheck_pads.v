// ============================================================================
// eqcheck_pads.v : logic of the kit's pads for the equivalence job
// ============================================================================

// As Liberty cells the pads are black boxes to the check, so a port held at a
// constant would not reach the core. These models pass each pad straight
// through, which also compares the ports themselves.

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
