/^  PIN core_rst_n$/,/^  END core_rst_n$/s/RECT  0 183.072 0.084 183.096 ;/RECT  0 183.264 0.084 183.288 ;/
