# Lane 7's enable reads as 1 in its gate's next state alone.
s/gate_next\[k\] = core_reset_n & (lane_enable\[k\] | closing\[k\]);/gate_next[k] = core_reset_n \& (((k == 7) ? 1'b1 : lane_enable[k]) | closing[k]);/
