==========================================
First floorplan, scan and placement
==========================================

Both levels were taken from the synthesized netlists (RTL of commit 7294114,
``EST_BITS`` 10) through floorplan, scan swap, global placement, stitching
and detailed placement, at 8 threads. Timing is at the slow corner with 5%
derates and 0.3 ns setup uncertainty, with ideal clocks.

========= ====================== ========== ========== ====================
level     outline (um)           WNS (ns)   TNS (ns)   placed utilization
========= ====================== ========== ========== ====================
area_est  1,398.72 x 790         +0.42      0          67.5%
chest     2,070 x 3,312 (1:1.6)  +0.21      0          27.9%
========= ====================== ========== ========== ====================

The partition's worst paths ended on the equalizer's product registers, the
top's on the bank read into the crossbar register.

Top global route
================

The first global route of the top overflowed on 9,634 gcell edges. The
picture showed the placer stranding top logic east of the partitions, where
only the east strip has rows, and the layer adjustments meant for dense cells
closed most of Metal2 and Metal3 in the west strip. An exclusive east strip
that holds only the port buffers, and lighter adjustments at the top, gave:

========= ===== ==================
layer     usage overflow (edges)
========= ===== ==================
Metal2    30%   0
Metal3    9%    0
Metal4    31%   1 (west strip)
Metal5    4%    0
TopMetal1 14%   0
========= ===== ==================

The corridor carries the crossbar's four 64-bit buses, the intake bus and the
register bus with no overflow, which answers R4 of the design review.

Other findings
==============

* The stock platform's technology LEF gives TopMetal1 a pitch below its width
  plus spacing and names via rules that the installed kit's LEF lacks, so the
  DEF could not be read by sign-off. The flow uses the kit's technology LEF.
* Swapping each flip-flop for its scan twin dropped the SDC exceptions that
  named its pins, which showed as a -4.8 ns crossing path. The swap now reads
  the constraints again.
* The macro placer left soft blockages over the partition's bank channel,
  which kept the grid registers out of it. They are removed after macro
  placement.

Re-derived outline
==================

After the long adds of the partition were split across stages (commit
cadfe93), synthesis gave 355,900 um2 of
partition cells instead of 294,000. The partition was widened to 1,545.12 um
so that this area is again 54% of the rows beside the banks, and the top to
2,163.28 by 3,461.25 um (1:1.6) so that the west strip keeps about 110 um.
