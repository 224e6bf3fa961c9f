/NAND2x1_ASAP7_75t_R spare_0_8 /,/;/ s/\.B(spare_0_low)/.B(_05927_)/
