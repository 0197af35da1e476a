=============================
Outline at RTL freeze
=============================

The outline was fixed at RTL freeze (commit 7f746ea) from the synthesized
standard-cell areas, the starting utilizations of the specification and the
1:1.6 ratio. Utilization is the synthesized cell area over the area that
standard cells may use (``make check-outline``).

=========== ================= ============= ======================== ==============
level       synthesized cells cell area     outline (um)             die area (um2)
=========== ================= ============= ======================== ==============
area_est    21,298            357,820 um2   1,545.12 x 790           1,220,645
chest (own) 4,928             117,751 um2   2,163.28 x 3,461.25      7,487,728
=========== ================= ============= ======================== ==============

The partition's width puts its cells at 53.8% of the 664,727 um2 beside and
between its banks (target 54%). Its height is set by the two banks and their
channel.

The top cannot reach 52%. Its width is the bank column, a 110 um cell strip,
the 130 um corridor, the partition and the east strip, and its height follows
from 1:1.6; the bank column and the partition column already fill that
height. The area left to the top's cells is then 786,641 um2, against 226,400
um2 that its 117,751 um2 of cells would need at 52%. The top's own logic came
out at about half of the 9,000 cells that the requirements estimate, and no
logic is added to reach a size. The starting utilization is 15.0%, and the
miss is listed as open.
