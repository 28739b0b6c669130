// Stepping code, one tie cell a bit, so that a metal change can flip any bit
module revision_code #(
  parameter logic [7:0] CODE = 8'hA0
) (
  output logic [7:0] code
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (CODE[index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (code[index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (code[index])
      );
    end
  end

endmodule
