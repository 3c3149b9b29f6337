// Pad models for the activity run

// Functions follow the kit's I/O cell models, with a direction on every pad pin.
module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  logic c2p,
  output logic pad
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
