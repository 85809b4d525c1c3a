# 10230 cells, 1889.4 um2 with scan flops, 59.9% of a 56.160 x 56.160 um core
export DIE_AREA = 0 0 58.320 58.320
export CORE_AREA = 1.080 1.080 57.240 57.240
