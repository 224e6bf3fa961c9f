s/enable_before <= ENA | SE;/enable_before <= ENA | SE | CLK;/
