// Release ID from tie cells

module id_value #(
  parameter logic [31:0] VALUE = 32'h0
) (
  output logic [31:0] id
);

  // Drive each bit from a tie cell of its own
  // A metal-only change can then set a new ID by moving a bit's wire to a tie cell of the other level.
  for (genvar index = 0; index < 32; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI(id[index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO(id[index])
      );
    end
  end

endmodule
