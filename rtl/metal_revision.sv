// Metal revision bit

// A tie-low drives the bit and an unused tie-high stands beside it, so that
// a later metal change moves the bit's net from one to the other by its
// Via1 and Metal2 alone. The hierarchy and the tie-high are kept through
// synthesis, so that the read data bit is not turned into a constant.
(* keep_hierarchy *)
module metal_revision (
  output logic value
);

  sg13g2_tielo u_lo (
    .L_LO(value)
  );

  (* keep *)
  sg13g2_tiehi u_hi (
    .L_HI()
  );

endmodule
