r35: the rtl check again, on a placed database
==============================================

Sign-off's rtl check stands open on a fault of the command (``signoff/pending``, row
``tenon_cwf:rtl:random``): its random runs start each register clone from a value of its own, so the
registers that read the center-luma clones differ from the RTL in cycle 0. No routed 1.1 layout was on the
machine, so the check was tried again on the placed database of commit c99b09b (``make place`` from an empty
build folder, 8 threads, 10 minutes), which already holds the clones and the scan chains::

   signoff run signoff/tenon_cwf.toml --only rtl -v -j 8 -D results=PLACED --out OUT

PLACED held a link named ``6_final.odb`` to ``3_place.odb``. The check took 50 s and gave the same result as
on every routed layout before::

   pass registers: 10812 of 10825 registers' next states proved equal to the RTL
   fail random: 98 differences from the RTL in 64 random runs of 20000 cycles:
        g_lane[0].u_fill_lane.stage0_index[0] in cycle 0, ... and 93 more
   note: not a full proof: 13 of 33660 compare points rest on 20000 random cycles
        (g_lane[0].u_fill_lane.stage2_weight_sum[2], ... and 10 more)

All 98 differences are at ``g_lane[*].u_fill_lane.stage0_index`` in cycle 0, as in runs r23e and r30e. The
row stays open with the same reason. The same row of the ECO's configuration was not tried again, since it
needs the ECO's layout, which was not built in this run.
