// fixed point of a scan chain: the scan stitcher inserts register segments
// ahead of this buffer, found by its instance name
module gbx_scan_anchor (
  input  logic in,
  output logic out
);

  (* keep *)
  BUFx2_ASAP7_75t_R u_anchor (
    .A(in),
    .Y(out)
  );

endmodule
