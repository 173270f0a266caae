# APB error flag left out of the bridge reset (rtl/frg_top_apb_bridge.v)
/if (!reset_n) begin/,/end else begin/{/apb_pslverr <= 1'b0;/d}
