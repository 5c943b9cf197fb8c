# 512x32 model whose port B edge flags ports A and B at different words in one cycle, as if they met
/^  always @(posedge b_clock)/,/^  end/ s/b_word == a_word/b_word != a_word/
