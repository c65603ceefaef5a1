==========================================
Run R2: Routed Block on the Committed RTL
==========================================

1 Run
=====

Synthesis of the RTL with constant-array tables, then floorplan, scan swap,
power grid, placement with scan stitching, clock trees, global and detailed
routing, fill, the ECO stage and the GDS merge, all at four threads. The whole
flow took about 11 minutes. The ECO stage found no violation and left the
database unchanged.

2 Results
=========

The flow's own timing after extraction, at each corner, is listed below in
ps.

==========  =============  =============  ============  ============
Corner      Setup WNS      Setup TNS      Hold WNS      Hold TNS
==========  =============  =============  ============  ============
SS          +45.1          0              +26.8         0
FF          +336.5         0              +3.1          0
==========  =============  =============  ============  ============

Routing ended with no global-route overflow and no router violation. Signal
wire runs 14% on M2, 27% on M3, 21% on M4, 18% on M5, 13% on M6 and 4% on
M7. The layout holds 58,150 standard cells besides taps and fill, of which
9.6% are SLVT, with 3,691 hold buffers and 813 clock buffers, at 48%
utilization.

The clock report of the routed database reads as follows.

=====  ======  ========  ========  ========  ==========  ==================
Clock  Corner  Mean ps   Min ps    Max ps    Skew ps     Port registers off
=====  ======  ========  ========  ========  ==========  ==================
clk    SS      274.8     247.9     314.2     66.3        24.6 ps
clk    FF      162.1     146.3     183.3     37.0        12.6 ps
pclk   SS      155.7     151.9     158.6     6.6         3.8 ps
pclk   FF      90.5      88.7      92.1      3.4         1.8 ps
=====  ======  ========  ========  ========  ==========  ==================

The clock report fails its own 60 ps skew limit on ``clk`` at SS (66.3 ps).
The tree builder was bounded to 30 ps, and the spread comes from clock gates
deep in the lanes. Sign-off judges only the port registers, which lie within
24.6 ps of the mean against a window of 55.6 ps.
