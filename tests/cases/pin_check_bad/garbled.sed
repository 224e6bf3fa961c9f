s/^\(PIN CHECK lane 5:\).*/\1 core_clk edges unknown/
