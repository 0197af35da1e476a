==============================
Metal3 minimum area at the top
==============================

Rule M3.d of the kit's extra rule set sets a minimum Metal3 area of
0.144 um2. The kit's DRC runner adds this set (the maximal deck) unless extra
rules are disabled, and the main deck has no area rule for Metal3. The deck
takes the drawn Metal3 layer (30/0) shape by shape outside the seal ring,
merges it with minimum coherence and flags each merged polygon below the
limit. Via landing pads are Metal3 shapes and count, while the pin layer and
text are not read.

The development sign-off run of release 1.2's top (``signoff run --only
drc``, maximal deck in flat mode on one thread) reported::

    Rule M3.d: 3 error(s)
    Number of DRC errors for maximum rule set: 3

The partition's own sign-off run reported ``Rule M3.d: 0 error(s)``.

Shape
=====

The marked shape is on ``net3171`` of ``area_est``, which joins
``u_equalizer.comb_data[12]`` to ``output3171``. The router drew a Metal3
patch of 0.52 by 0.2 um east of a Via1, Via2 and Via3 stack at 1,504.80,
772.80 um in the partition's frame, 3.36 um inside the east edge. The patch
and the landing pads of Via2 (0.29 by 0.20 um) and Via3 (0.29 by 0.21 um)
merge into one polygon of eight vertices, from 1,504.655, 772.695 to
1,505.365, 772.905 um, of 0.1449 um2.

The four copies are placed unrotated and unmirrored (``N`` in the top's DEF)
at x 536.16 um, on origins that lie on the 5 nm grid, and both GDS files use
a 1 nm database unit. Every copy is therefore an exact translation of the
partition, and the merged polygon has the same eight vertices in each. No
Metal3 shape of the top's own wiring lies within 2.5 um of it in any copy,
so nothing of the top merges with it.

========= ================== ============================== ============ ============ ========
copy      origin (um)        merged polygon in the top (um)  area in the  area in the  M3.d
                                                             top's GDS    DRC input    marker
========= ================== ============================== ============ ============ ========
partition 0, 0               1,504.655 to 1,505.365,         0.1449       0.1449       none
                             772.695 to 772.905
0         536.16, 3.78       2,040.815 to 2,041.525,         0.1449       0.1449       none
                             776.475 to 776.685
1         536.16, 835.14     2,040.815 to 2,041.525,         0.1449       0.1040       one
                             1,607.835 to 1,608.045
2         536.16, 1,666.50   2,040.815 to 2,041.525,         0.1449       0.1040       one
                             2,439.195 to 2,439.405
3         536.16, 2,497.86   2,040.815 to 2,041.525,         0.1449       0.1040       one
                             3,270.555 to 3,270.765
========= ================== ============================== ============ ============ ========

Areas are in um2. The partition row gives its own final GDS and the GDS of
its own sign-off run.

Cause
=====

The deck at the top does not read the top's final GDS. Sign-off's top-level
DRC writes a GDS of its own from the top's database and checks that one
(``checked.gds`` in the run's DRC folder). It holds the top's own shapes and,
of each partition, only a few shapes near the partition's edge: 149 to 168 of
the partition's 683,031 Metal3 shapes in each copy, none more than 3.3 um
from the edge. The patch comes within 2.795 um of the east edge and is kept
in every copy. The via pads end 3.215 um from the edge. The Via3 pad is kept
in copy 0 only and the Via2 pad in no copy. In copies 1 to 3 the patch
therefore stands alone, a 0.52 by 0.2 um rectangle of 0.104 um2, which is
exactly the marker polygon of the sign-off log (for example 2,041.005,
1,607.84 to 2,041.525, 1,608.04 um in copy 1). In copy 0 the Via3 pad
restores the full 0.1449 um2. How sign-off picks the partition shapes that it
keeps was not examined.

Orientation, grid rounding and merging with the top's wiring are ruled out
by the measurements above.

Conclusion
==========

The chip's GDS meets M3.d. The flattened polygon measures 0.1449 um2 in all
four copies and in the partition, and the three markers come from the
partial partition shapes in sign-off's top-level DRC input. No metal change
is needed.

Note that the margin is 0.0009 um2 and comes from the Via3 pad, which is
5 nm taller than the Via2 pad on each side. The patch with the Via2 pad
alone would measure 0.1420 um2 and fail, so a layout in which the router
drops this Via3 must be checked again.

Runs
====

The following ran on the final GDS of both levels (``chest.gds`` with the
top's DEF for the origins, ``area_est.gds``) and on the GDS that sign-off
checked.

===================================================== ===================== =========================
run                                                   input                 M3.d markers
===================================================== ===================== =========================
M3.d alone, flat (59 s, 2.6 GB)                       top's final GDS       0
M3.d alone, deep (6 s)                                top's final GDS       0
M3.d alone, flat and deep                             partition's GDS       0
M3.d alone, flat (3 s)                                sign-off's top GDS    3, those of sign-off
maximal deck, flat, 20 by 20 um clips at the stacks   top's final GDS       0 at the stacks
maximal deck, flat, 20 by 20 um clips at the stacks   sign-off's top GDS    3 at the stacks
===================================================== ===================== =========================

"M3.d alone" is a short KLayout DRC script (``klayout -b -r``) that repeats
the deck's steps for this rule, and its run on sign-off's GDS shows that it
reports the markers when they are there. The kit's maximal deck ran unchanged
on clips flattened around the four stacks. Its other markers on the clips
(25 and 16 for M3.d) all lie on the clip edges, where clipping cuts polygons.
The merged polygons, vertices and shape counts were measured with KLayout's
Python module. These scripts are not kept.

The whole maximal deck was not run on either level's final GDS, no other rule
was checked at the site, and sign-off was not run again.
