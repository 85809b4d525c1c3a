# 87664 cells, 16426.8 um2 with scan flops, 54% of 30420 um2 of free rows; tile 58.32 x 58.32, band 66.42, aspect 2.00
export DIE_AREA = 0 0 370.224 187.380
export CORE_AREA = 2.160 2.160 368.064 185.220
