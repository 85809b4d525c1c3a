# 107603 cells, 17789.6 um2 with scan flops, 54% of 32944 um2 of free rows; tile 58.32 x 58.32, band 69.66, aspect 2.00
export DIE_AREA = 0 0 377.568 190.620
export CORE_AREA = 2.160 2.160 375.408 188.460
