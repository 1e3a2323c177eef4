R03 Scan order along the clock tree, routing and GDS
====================================================

Runs R4 to R19 started from the floorplan of R02 (run 3) and took the block to
a routed, filled and streamed layout.

1. Hold cells on scan links
---------------------------

Run 3 needed 22,212 hold cells, nearly all on scan shift links. The chains
were cut by location before the clock tree existed, so consecutive flops often
hung from different clock gates and shared little of a 350 to 600 ps tree.
The 5% early and late derates on the uncommon part then appeared as hold on
every link. The clock-tree stage now reorders each chain after the tree is
built and before hold repair: it walks each tree depth first, through buffers
and clock gates, takes the flops of one leaf in a row, and cuts the walk into
15 equal ``clk`` chains and one ``hclk`` chain. No chain ends on a
synchronizer's first stage. Chains start and end at the port buffers.

2. Congestion and router markers
--------------------------------

The overflow sat on M2, M4 and M6 in the band under the table. A partial
placement blockage in the band stopped detailed placement (R8), and padding
cost 70 ps of setup (R9), so neither was kept. An M6 adjustment of 0.10 and a
reserve for global routing alone (M2 0.40, M4 0.20), with a full reroute
after repair, brought the first pass to no overflow and the last to 5 tracks.
The first detailed route left 61 markers: 36 on M4 where the two macros of a
column abut, cured by a gap of 0.192 um (four M4 tracks), and 25 on M8 and M9
strap spacing, cured by 1.0 um between straps.

3. Figures
----------

The figures are the layout session's own, at the SS corner for setup and the
worse of SS and FF for hold, in ps. Cells exclude taps, fill and decap.

=====  ====================================  =========  ======  ======  ===========  ===  =======  ==========
Run    Change                                Stage      WNS     Hold    Overflow     DRC  Cells    Hold cells
=====  ====================================  =========  ======  ======  ===========  ===  =======  ==========
3      baseline                              GR         +16.4   +10.0   69           -    100,311  22,212
R4     tree-order chains                     GR         -29.5   +10.0   73           -    78,535   1,462
R6     chain ends at port buffers            GR         +25.3   +10.0   97           -    79,742   1,763
R9     padding in the band                   GR         -70.9   +10.1   95           -    79,534   1,767
R10    M6 adjustment 0.10                    GR         -83.8   +10.0   8            -    78,640   1,866
R12    full reroute after repair             DR         +12.9   +8.5    -            61   80,803   1,805
R13    macro stack gap, strap spacing        DR         +6.9    +8.4    -            0    79,702   1,505
R15    reserve for global routing only       DR         +8.2    +8.4    -            0    79,701   1,503
R19    R15 through fill, ECO and GDS         ECO        +10.6   +13.4   2            0    80,231   2,033
=====  ====================================  =========  ======  ======  ===========  ===  =======  ==========

4. Not done here
----------------

Global routing still reports 5 overflowed tracks after repair, although
detailed routing ends with no marker. The whole sign-off of R19 is recorded
in R04.
