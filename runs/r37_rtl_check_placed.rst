r37: the rtl check again, on the placed database
================================================

Sign-off's rtl check stands open on a fault of the command (``signoff/pending``, row
``tenon_cwf:rtl:random``). It was tried again with signoff 1.6d on the placed database of run r35 (commit
c99b09b, whose RTL, constraints and flow are those of 3e33cee), the only layout on this machine, with the
command of r35::

   signoff run signoff/tenon_cwf.toml --only rtl -v -j 8 -D results=PLACED --out OUT

The check took 53 s and gave the same result::

   pass registers: 10812 of 10825 registers' next states proved equal to the RTL
   fail random: 98 differences from the RTL in 64 random runs of 20000 cycles:
        g_lane[0].u_fill_lane.stage0_index[0] in cycle 0, ... and 93 more

All 98 differences are at ``g_lane[*].u_fill_lane.stage0_index`` in cycle 0. The row stays open with the same
reason. The ECO configuration's row was not tried, since no ECO layout was built.
