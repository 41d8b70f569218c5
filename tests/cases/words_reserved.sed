# the word queue's reservation takes pop_count with bit 1 inverted
/words_reserved <= words_reserved/s/- {1'b0, pop_count};/- {1'b0, ~pop_count[1], pop_count[0]};/
