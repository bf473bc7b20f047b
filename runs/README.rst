Runs
====

One row per run that decided something. Slacks are at the slow corner in func mode; hold is at the fast
corner once a clock tree exists.

====  ========  ======  =================  ========  ==========  ======  ========  =====  ============
run   commit    lanes   stage reached      WNS ps    TNS ps      hold    overflow  DRC    core um2
====  ========  ======  =================  ========  ==========  ======  ========  =====  ============
r01   5ad8125   2       detailed place     -61.0     -373.3      n/a     n/a       n/a    23,993
r02   04ef66d   2       detailed place     0.0       0.0         n/a     n/a       n/a    24,405
r03   a1c9760   2       clock tree failed  n/a       n/a         -36.3   n/a       n/a    24,405
r04   3680ebe   2       detailed place     -188.5    -4486.6     n/a     n/a       n/a    24,240
r05   83f76b7   2       detailed place     +37.6     0.0         n/a     n/a       n/a    24,240
r06   83f76b7   2       clock tree         +2.8      0.0         0.0     n/a       n/a    24,240
r07   83f76b7   2       global route       +0.9      0.0         0.0     0         n/a    24,240
r08   83f76b7   2       detailed route     +0.9      0.0         0.0     0         n/a    24,240
                        (stopped)
r09   d82ace2   2       detailed route     +3.9      0.0         0.0     0         n/a    24,240
                        (stopped)
r10   f7c64ba   2       sign-off           +8.5      0.0         -8.6    0         1      24,240
r11   2618578   2       ECO route failed   n/a       n/a         n/a     n/a       n/a    24,240
r12   d1ecc27   2       ECO route failed   n/a       n/a         n/a     n/a       n/a    24,240
r13   d1ecc27   2       grid trials on     n/a       n/a         n/a     n/a       n/a    24,240
                        r10's layout
r14   628991f   2       sign-off           +13.5     0.0         -0.3    0         0      24,240
r15   d493172   2       sign-off           +30.0     0.0         +1.5    0         0      24,240
r15e  c184507   2       ECO on r15,        +28.8     0.0         -6.8    n/a       n/a    24,240
                        clocks, routing
r16   62cce23   2       sign-off           +15.0     0.0         -0.1    0         0      24,240
r17   4002a3f   2       sign-off           +29.0     0.0         +0.03   0         0      24,240
r17e  9f48dcf   2       ECO on r17,        +29.0     0.0         +0.03   n/a       0      24,240
                        sign-off
r18   4526929   2       hold analysis on   n/a       n/a         n/a     n/a       n/a    24,240
                        r17's layout
r19   d54561b   2       GDS (rebuild of    +32.1     0.0         -7.1    0         0      24,240
                        1.0), sign-off
r20   9d8aea1   2       ECO in three       +29.0     0.0         +8.31   n/a       0      24,240
                        modes on r17,
                        sign-off
r21   d54561b   2       clock-tree trials  n/a       n/a         n/a     n/a       n/a    24,240
                        on r17 placement
r22   49b1e59   2       scan chains at     n/a       n/a         n/a     n/a       n/a    24,240
                        the tree stage on
                        r17 placement
r23   ff7ea37   2       sign-off           +18.9     0.0         -4.3    0         0      24,240
r23e  ff7ea37   2       ECO on r23 in      +19.3     0.0         -0.8    n/a       0      24,240
                        make signoff,
                        sign-off
r24   fc141dc   2       clock-tree trials  n/a       n/a         n/a     n/a       n/a    24,240
                        on r23 placement
r25   c2e71d7   2       slew and hold-     +2.4      n/a         +7.7    n/a       n/a    24,240
                        cell trials to
                        global route on
                        r23 placement
r26   a13c8ca   2       ECO rounds on      +18.8     0.0         +7.5    n/a       0      24,240
                        r23's layout,
                        sign-off
r27   6be727b   2       tree stage to      +29.4     0.0         -2.7    0         0      24,240
                        sign-off on r23
                        placement (rh1)
r27e  aca503c   2       ECO on rh1,        +2.6      0.0         +6.4    n/a       0      24,240
                        sign-off OPEN
                        (rtl)
r28   4599652   2       tree trials t1-t8  +36.5     0.0         -5.6    0         0      24,240
                        on r23 placement;
                        t5 to sign-off
r28e  4599652   2       ECO on r28 (2      +37.6     0.0         +8.0    n/a       0      24,240
                        rounds), sign-off
                        OPEN (rtl)
r29   1126725   2       ECO clock round    +37.6     0.0         +8.0    n/a       0      24,240
                        on r28 (dropped),
                        2 hold rounds,
                        sign-off OPEN
                        (rtl)
r29b  5413006   2       ECO on r28: clock  +41.1     0.0         +7.6    n/a       0      24,240
                        round (trial c3)
                        kept, 1 hold
                        round, sign-off
                        FAIL (record),
                        own-clocks pass
r30   c3f4a03   2       release run of     +36.5     0.0         -5.6    0         0      24,240
                        1.1, sign-off
r30b  c3f4a03   2       second build to    n/a       n/a         n/a     0         n/a    24,240
                        GDS and ECO,
                        equal to r30
r30e  c3f4a03   2       ECO on r30 (clock  +41.1     0.0         +7.6    n/a       0      24,240
                        round, 1 hold
                        round), sign-off
                        OPEN (rtl);
                        release 1.1
r31   79a81b7   2       FILLSTAT ECO on    +38.6     0.0         -12.4   n/a       0      24,240
                        r30e, 2 rounds
                        routed (round 2
                        by hand); trial
                        sign-off of
                        round 1
r32t  5763c11   2       FILLSTAT ECO       +38.6     0.0         +7.1    n/a       0      24,240
                        trial, round 1
                        routed, thrown
                        out on slew
r32   9c6150a   2       release run of     +38.7     0.0         +8.0    n/a       0      24,240
                        1.2: ECO (2
                        rounds), sign-off
                        FAIL (electrical,
                        goals); not cut
r33   aa11552   1, 2    warp-side scenes,  n/a       n/a         n/a     n/a       n/a    n/a
                        cycle model and
                        bench, no layout
r34   aa11552   2       synthesis, size    n/a       n/a         n/a     n/a       n/a    n/a
                        check of 1.1 and
                        1.2
r35   c99b09b   2       detailed place,    n/a       n/a         n/a     n/a       n/a    24,240
                        rtl check only
r36   3e33cee   1, 2    1-pixel zig-zags   n/a       n/a         n/a     n/a       n/a    n/a
                        to half-period
                        63, cycle model
                        and bench, no
                        layout
r37   c99b09b   2       detailed place     n/a       n/a         n/a     n/a       n/a    24,240
                        (r35's), rtl
                        check only
====  ========  ======  =================  ========  ==========  ======  ========  =====  ============

From r10 on the figures are sign-off's, on extracted parasitics; before that they are the flow's own view.
r31's are the ECO round's own timing of its extraction (``scripts/eco_rounds.py``), and its commit is the
one that landed its record, whose ECO scripts its first round ran; its second round ran the hold sessions of
commit cd4c77b. Those figures rest on an extraction whose new cells' names did not match (run record r32), so
r31's hold was in truth +7.24 ps at FF, not -12.4 ps. r32t's figures are the round's own timing, and its commit
held the scripts that it ran. r32's are sign-off's.

Each run in the table has a short record beside it, named after the run.
