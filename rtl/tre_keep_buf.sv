// Buffer that synthesis keeps, for nets a metal-only revision will reconnect.
module tre_keep_buf (
  input  logic d,
  output logic q
);

  (* keep *)
  BUFx2_ASAP7_75t_R u_buf (
    .A (d),
    .Y (q)
  );

endmodule
