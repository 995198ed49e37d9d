// port reset in scan_mode, synchronized reset otherwise
// Built from kit cells so that scan_mode held low closes the port's input.
// Synthesis had mapped the plain mux to an OA222 whose consensus term left
// the port reset wired to the flops in every mode.
module bioko_reset_bypass (
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic sync_rst_n,
  output logic rst_n_out
);

  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (port_rst_n),
    .B1 (functional),
    .B2 (sync_rst_n),
    .Y  (rst_n_out)
  );

endmodule
