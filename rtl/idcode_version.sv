// Version field of IDCODE, from tie cells that a metal-only revision can reconnect.
module idcode_version #(
  parameter logic [3:0] VALUE = 4'd1
) (
  output logic [3:0] version
);

  // Each bit has a tie-high and a tie-low cell of its own, and its net is
  // wired to one of them. Moving that connection changes the bit in the metal
  // and via layers alone. The cells and nets are kept through synthesis and
  // layout, so that the value is never folded into the logic that reads it.
  for (genvar b = 0; b < 4; b++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *) sg13g2_tiehi u_high (.L_HI(high));
    (* dont_touch = "true" *) sg13g2_tielo u_low (.L_LO(low));

    if (VALUE[b]) begin : g_high
      assign version[b] = high;
    end else begin : g_low
      assign version[b] = low;
    end
  end

endmodule
