s/^\(    - spare_0_8 NAND2x1_ASAP7_75t_R + PLACED ( \)12204 /\112258 /
