# 512x32 model whose same-word check flags ports A and B at different words in one cycle, as if they met.
# Both ports' edges are changed, since either may run last in a time step.
s/b_word == a_word/b_word != a_word/
