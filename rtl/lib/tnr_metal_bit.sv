// Metal-programmable constant bit
// Both tie cells are always placed, so that a later stepping can move the
// bit to the other one by a change of metal alone.
module tnr_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic high;
  (* keep *) logic low;

  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
