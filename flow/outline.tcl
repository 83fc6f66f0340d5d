# PARTITION
# The width stays at 3,296 sites (178 um), so that each partition sits under its own PHY in the 7:1 die.
# The height comes from synthesis of the full partition: 6,442 um2 of cells, about 1.3 times that once
# scan, clock tree and repair are in, is 8,375 um2, and at 68% utilization that needs 12,316 um2 of rows,
# or 257 rows over this width. With the two rows kept free at each edge that is 261 rows.
set site_width 0.054
set row_height 0.27
set port_width [expr {3296 * $site_width}]
set port_height [expr {261 * $row_height}]
