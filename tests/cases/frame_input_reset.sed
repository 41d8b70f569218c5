# frm_ready leaves reset unknown instead of low
s/frm_ready <= 1'b0;/frm_ready <= 1'bx;/
