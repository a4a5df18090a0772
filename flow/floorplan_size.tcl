# Core outline, fixed from the first synthesis of the full design
#
# At MATCH_WINDOW_DEPTH = 16, after the synthesis buffers are removed and the
# flops are swapped for scan flops, the standard cells take 8238.2 um2
# (54,316 cells). With the 15 macros the core is sized for 52%:
#   macros   4 x 1404.48 + 3 x 702.24 + 8 x 234.08   =  9597.2 um2
#   core     (8238.2 + 9597.2) / 0.52                 = 34299   um2
#   1.5:1    height sqrt(34299 / 1.5) = 151.2, width 226.8
# 151.2 um is 560 rows of 0.27 um and 226.8 um is 4200 sites of 0.054 um.
set core_width 226.8
set core_height 151.2
