R02 First layouts to global routing
===================================

Runs 1 to 3 took the full-size netlist of R01 through floorplan, macro and
pin placement, the power grid, the scan swap and stitch, placement, the clock
tree and global routing. They used 8 threads and seed 42.

1. Run 1: the request end at 80 um
----------------------------------

Most failing endpoints of run 1 were ``scan_en`` reaching the scan-enable
pins, timed at the functional period. That check belongs to the shift mode
at 10 ns, since functional mode holds ``scan_en`` at 0, so the layout
session now drops its setup and keeps its hold (run 1b).

Run 1b then showed the real misses in the east end: stack to collector
(-204 ps), completion to arbiter (-175 ps) and event to stack (-181 ps), with
2,748 overflowed tracks in the thin band under the east half of the table.
The stacks did not fit a context end of about 98 um and spread under the
table.

2. Run 2: narrower request end and pin channels
-----------------------------------------------

The request end was narrowed from 80 to 64.8 um and the pin channels between
mirrored macro columns from 10.8 to 7.56 um, which widened the context end
to about 140 um. Run 3 is the same floorplan on the RTL with the tracker
change of R01.

3. Figures
----------

The table gives setup (WNS, TNS) and the worst hold slack at the slow and
fast corners, in ps, from the layout session's own reports.

===========  ============  =======  =========  ======  =================  ==================
Run          Stage         WNS      TNS        Hold    Overflow (tracks)  Cells (with taps)
===========  ============  =======  =========  ======  =================  ==================
1            clock tree    -179     -273,000   -8      -                  -
1b           global route  -197     -232,000   +1.6    2,748              -
2            global route  -1.8     -1.8       +9.9    169                -
3            global route  +16.4    0          +10.0   69                 100,311 + 9,507
===========  ============  =======  =========  ======  =================  ==================

4. Open after run 3
-------------------

About 22,000 hold delay cells sit on scan shift links. The chains were
stitched by location after global placement, and neighbouring flip-flops
behind different clock gates share little of the tree, so the early and late
derates on the uncommon part of a 450 to 600 ps insertion delay show as hold
on each link. The chains are to be reordered along the clock tree's leaves
before hold repair. Global routing still overflows by 69 tracks, so detailed
routing was not started.
