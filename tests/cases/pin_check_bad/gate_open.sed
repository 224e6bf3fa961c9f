# Lane 3's gate cell is enabled at all times, in the core reset as well.
s/\.enable      (gate_enable\[k\]),/.enable      (gate_enable[k] | (k == 3)),/
