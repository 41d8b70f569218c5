# the ranking is taken to settle for 40 cycles after each slice, not 4
s/localparam logic \[2:0\] SETTLE = 3'd4;/localparam logic [5:0] SETTLE = 6'd40;/
s/^  logic \[2:0\] settle;/  logic [5:0] settle;/
