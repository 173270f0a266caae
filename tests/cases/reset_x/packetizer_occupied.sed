# Packetizer queue occupancy left out of the slice reset (rtl/frg_packetizer.v)
/if (!rst_n) begin/,/end else begin/{/occupied <= 2'b00;/d}
