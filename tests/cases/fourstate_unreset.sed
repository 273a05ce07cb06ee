# Leave the ring node's delay line unreset: ring_out is then unknown in reset
s/^            line_q <= '0;$/            line_q <= line_q;/
