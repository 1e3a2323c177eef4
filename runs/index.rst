Runs of the cgp block
=====================

Every run that decided something has a record beside this table. Setup (WNS,
TNS) is at the SS corner and hold is the worse of SS and FF, in ps, from the
layout session's own reports unless the stage is a sign-off. Cells are placed
cells without taps, fill and decap. Area is the standard-cell area.

=====  ===========================================  ============  ======  ==========  ======  ========  ===  =======  =========  ======
Run    Change                                       Stage         WNS     TNS         Hold    Overflow  DRC  Cells    Area um2   Record
=====  ===========================================  ============  ======  ==========  ======  ========  ===  =======  =========  ======
S1     first synthesis, ``STACK_DEPTH`` 16          synthesis     -210    -212,519    -       -         -    63,640   10,904     R01
1b     request end 80 um, pin channel 10.8 um       global route  -197    -232,000    +1.6    2,748     -    -        -          R02
3      request end 64.8 um, channel 7.56 um         global route  +16.4   0           +10.0   69        -    100,311  16,142     R02
R13    scan order along the tree, stack gap         detail route  +6.9    0           +8.4    -         0    79,702   14,743     R03
R19    reserve for global routing, ECO, GDS         ECO           +10.6   0           +13.4   2         0    80,231   14,751     R03
full1  sign-off of R19                              sign-off      pass    -           pass    -         -    -        -          R04
R20    reset synchronizer, listed crossings         ECO           +7.4    0           +9.9    -         0    -        -          R04
full2  sign-off of R20                              sign-off      pass    -           pass    -         -    -        -          R04
R21    denser M7 and M8 straps                      ECO           +14.6   0           +10.2   -         0    -        -          R05
full3  sign-off of R21                              sign-off      +16.95  -           +7.40   -         0    82,083   14,954     R06
R22    ECO nets split above 100 um                  ECO           -32.2   -456        +9.5    -         0    -        -          R06
R23    ECO nets split above 130 um                  ECO           -3.7    -40         +7.3    -         0    -        -          R06
R24    ECO buffer halfway on the slew net           ECO           +13.3   0           +8.0    -         0    82,084   14,954     R07
full4  sign-off of R24                              sign-off      +18.71  -           +5.06   -         0    82,084   14,954     R07
elec4  electrical, pending rows removed             sign-off      -       -           -       -         -    -        -          R07
W1     counter wrap test, hand-made mutants         testbench     -       -           -       -         -    -        -          R08
R25    rule estimates, slew margin, band cap, ECO   ECO           +11.8   0           +12.9   2         0    -        -          R09
R26    global routing without slack weights         ECO           +4.2    0           +10.7   0         0    79,413   14,754     R09
full6  sign-off of R26                              sign-off      +10.04  -           +4.94   -         0    79,413   14,754     R09
clean  make signoff from a clean checkout           sign-off      +10.04  -           +4.94   -         0    79,413   14,754     R10
rel    release run on the clean build               sign-off      +10.04  -           +4.94   -         0    79,413   14,754     R10
E1     release 1.1 functional ECO on R26            ECO           +0.82   0           +12.99  -         0    79,597   14,773     R11
se2    partial sign-off of E1                       sign-off      +9.90   -           +10.12  -         -    79,597   14,773     R11
F1     faults of the change, patched bench          testbench     -       -           -       -         -    -        -          R11
eco1   sign-off of E1                               sign-off      +9.90   -           +10.12  -         0    79,597   14,773     R11
cln2   clean make signoff: 1.0 pass, ECO stopped    sign-off      +10.04  -           +4.94   -         0    79,413   14,754     R11
cln2e  ECO sign-off rerun on the cln2 build         sign-off      +9.90   -           +10.12  -         0    79,597   14,773     R11
cln3   one clean make signoff, both pass (1.1)      sign-off      +9.90   -           +10.12  -         0    79,597   14,773     R11
cln4   make signoff at dce4c53, both pass (1.1)     sign-off      +9.90   -           +10.12  -         0    79,597   14,773     R11
tr1    repair cells of E1 traced, stage rerun       ECO           +0.82   0           +12.99  -         0    79,597   14,773     R11
P0     trial of the 1.2 stage, two test clusters    ECO           +4.73   0           +12.99  -         0    -        -          R12
P1     release 1.2 spares and revision on E1        ECO           +5.27   0           +12.22  -         0    82,235   15,044     R12
e12a   sign-off of P1, no record row yet            sign-off      +9.76   -           +8.27   -         0    82,235   15,044     R12
st1    spare timing of P1: stubs on one far leaf    timing        -       -           -       -         -    -        -          R12
P2     spare flops only near ungated leaves         ECO           +4.77   0           +12.22  -         0    82,188   15,037     R12
st2    spare timing of P2                           timing        -       -           -       -         -    -        -          R12
e12b   sign-off of P2 with --record                 sign-off      +9.76   -           +7.61   -         0    82,188   15,037     R12
cln5   make -j2 signoff at c16143c, three pass      sign-off      +9.76   -           +7.61   -         0    82,188   15,037     R12
M0     1.3 map, join after the read inverter        ECO           +4.80   0           +9.73   -         0    82,188   15,037     R13
fr13   frozen check of M0: 15 items, cells 1 and 1  sign-off      -       -           -       -         -    -        -          R13
M1     STATUS as a sixth term of the read AND       ECO           +4.62   0           +9.73   -         0    82,188   15,037     R13
M2     index taps of most slack, by value alone     ECO           -904    -904        +9.73   -         0    82,188   15,037     R13
M3     taps by support, buffered below 300 ps       ECO           +4.57   0           +9.73   -         0    82,188   15,037     R13
eq13   equivalence of M3: no answer, then renamed   equivalence   -       -           -       -         -    -        -          R13
L13    register in RTL polarity, OAI21 reset        ECO           +4.57   0           +9.73   -         0    82,188   15,037     R13
sl13   slack and electrical of L13                  sign-off      +9.67   -           +7.69   -         -    -        -          R13
e13p   layout groups of L13, cell figures open      sign-off      +9.67   -           +7.69   -         0    82,188   15,037     R13
e13f   function groups of L13, 12 runs              sign-off      -       -           -       -         -    -        -          R13
cln6   clean make -j2 signoff, 1.3 open on goals    sign-off      +9.67   -           +7.69   -         0    82,188   15,037     R13
A1     grade at 0.8 ns, settings of release 1.0     global route  -44.2   -5,124      +9.6    -         -    -        -          R14
A2     useful skew 40 ps, area price 5              global route  -24.8   -865        +9.7    -         -    -        -          R14
A3     A2 with the router's higher effort           ECO           +17.3   0           +12.6   4         0    -        -          R14
G1     grade with spares and revision cells         ECO           +20.4   0           +10.8   -         0    -        -          R14
g1     sign-off of G1, frozen pins fail             sign-off      +24.76  -           +5.85   -         0    80,763   15,038     R14
G2     G1 with the pins of release 1.3              ECO           +9.0    0           +12.3   3         0    -        -          R14
g2     sign-off of G2 with --record                 sign-off      +4.03   -           +8.73   -         0    81,408   15,064     R14
cln7   clean make g125-signoff from empty build     sign-off      +4.03   -           +8.73   -         0    81,408   15,064     R14
sdc0   sdc group of 1.0, constraints as variable    sign-off      -       -           -       -         -    -        -          R14
tool1  1.3 cell figures again, sign-off 1.6d        sign-off      -       -           -       -         -    -        -          R13
cln8   clean make -j2 signoff, five configurations  sign-off      +4.03   -           +8.73   -         0    81,408   15,064     R14
pr1    1.3 bench, STATUS reads placed on an edge    testbench     -       -           -       -         -    -        -          R15
fl15   faults of 1.3 on the placed reads            testbench     -       -           -       -         -    -        -          R15
f13    function groups of 1.3, placed reads         sign-off      -       -           -       -         -    -        -          R15
f20    function groups of 2.0, placed reads         sign-off      -       -           -       -         -    -        -          R15
P1     2.1, macro clocks behind gates               ECO           -4.14   -           +10.41  -         0    -        -          R16
lp1    slack, power and clocks of P1                sign-off      -0.99   -           +3.82   -         -    -        -          R16
P2     P1 with 4,808 register bits behind gates     ECO           +0.91   0           +12.29  -         0    -        -          R16
lp2    slack, power and clocks of P2                sign-off      +0.22   -           +11.90  -         -    -        -          R16
f21    whole sign-off started on P2, P3 built in    sign-off      +0.22   -           +11.90  -         -    -        -          R16
P3     P2 with the hclk registers held              ECO           +0.03   0           +12.36  -         0    -        -          R16
lp3s   slack of P3, two endpoints miss              sign-off      -1.49   -           +11.77  -         -    -        -          R16
L21    P3 with 4 ps kept by the last repair         ECO           +4.45   0           +12.36  -         0    77,531   -          R16
lp4s   slack of L21                                 sign-off      +5.24   -           +11.77  -         -    -        -          R16
l21    whole sign-off of L21, stopped by memory     sign-off      pass    -           pass    -         -    -        -          R16
l21p   power, drop and clocks of L21                sign-off      -       -           -       -         -    -        -          R16
eq20   RTL of 2.0 against the 2.1 netlist           equivalence   -       -           -       -         -    -        -          R16
cln9   clean make -j2 signoff, six configurations   sign-off      +5.24   -           +11.77  -         0    77,531   14,758     R16
tool2  1.3 cell figures again, empty build          sign-off      -       -           -       -         -    -        -          R13
f22b   2.1 and 2.2 RTL under the new reset sweeps   testbench     -       -           -       -         -    -        -          R17
N22    mended RTL laid out anew in the 2.1 flow     ECO           -18.60  -299.6      +10.64  -         0    -        -          R17
N22a   N22, last repair at 20 area per period       ECO           -20.22  -           +10.45  -         0    -        -          R17
E22a   ECO on L21, repair margin 4 ps               ECO           -0.95   -           +12.36  -         0    -        -          R17
E22b   ECO, margin 0, clock pins of --changed       sign-off      +4.04   -           +12.29  -         -    -        -          R17
E22c   E22b, clock pins kept                        sign-off      +5.04   -           +12.26  -         -    -        -          R17
E22d   E22c, slew repair on routed wires            sign-off      +5.07   -           +12.25  -         -    -        -          R17
E22    E22d, new register beside a spare flop       sign-off      +3.40   -           +12.21  -         -    -        -          R17
eq22   routed netlist of E22 against its RTL        equivalence   -       -           -       -         -    -        -          R17
e22    whole sign-off of E22 with --record          sign-off      +3.40   -           +12.21  -         0    77,625   14,763     R17
cln10  clean build, 2.0 and 2.2 signed off          sign-off      +3.40   -           +12.21  -         0    77,625   14,763     R17
rb23   1.1, 1.2, 2.2 again with the new ECO script  ECO           -       -           -       -         -    -        -          R18
f23    2.2 and 2.3 RTL under the new bench          testbench     -       -           -       -         -    -        -          R18
E23a   ECO on E22, stopped: held cell has no net    ECO           -       -           -       -         -    -        -          R18
E23b   held cell given a net, stopped: no spare     ECO           -       -           -       -         -    -        -          R18
E23    new registers beside spare flops of hclk     ECO           +0.26   0           +12.36  -         0    77,969   14,786     R18
v115   slow views with the 1.15 GHz constraints     views         -       -           -       -         -    -        -          R18
eq23   routed netlist of E23 against its RTL        equivalence   -       -           -       -         -    -        -          R18
e23    whole sign-off of E23, cgp_lp, --record      sign-off      +2.97   -           +12.21  -         0    77,969   14,786     R18
e23s   whole sign-off of E23, cgp_lp115, --record   sign-off      +47.08  -           +12.21  -         0    77,969   14,786     R18
cln11  clean build, 2.3 signed off in both bins     sign-off      +2.97   -           +12.21  -         0    77,969   14,786     R18
=====  ===========================================  ============  ======  ==========  ======  ========  ===  =======  =========  ======
