# Lane 0's gate register stores the inverse of its D, so a D held at 1 is its
# stored input stuck at 0. The gate is closed in the core reset and open after it.
s/\.d       (gate_next\[k\]),/.d       (gate_next[k] | (k == 0)),/
