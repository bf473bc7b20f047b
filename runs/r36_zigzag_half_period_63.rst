r36: the longest 1-pixel zig-zag, half-period 63
================================================

Run r33 gave 1,748 cycles (half-period 42) as the worst warp-side tile of the scenes with every row alike, and
the specification called it the worst found. The 1-pixel zig-zag grows with its half-period, though, and r33
stopped at 42. This run measured the longer half-periods up to 63, the longest that fits the disparity range,
with the cycle model and at the ports. RTL, model and testbench of commit 3e33cee (unchanged since 1.1),
Verilator as in ``tb/run_bench.sh``.

What was run
------------

* The cycle model (``WarpSide`` of ``model/warp_cycles.py`` at a depth of 8) on three tiles whose 16 rows all
  carry d(s), as in r33, taking the longest of the three tiles. First the zig-zags that start at their peak,
  d = t + 4 (p - tri(s, p)) for troughs t of 0 and 2. Then a search over 53,152 scenes, run 12 at a time:
  1-pixel zig-zags t + 4 tri(s + phase, p) over every phase of half-periods 2 to 63 with t = 0 to 3, and over
  every phase and every trough that fits (t up to 255 - 4p) of half-periods 54 to 63, and 0.5-pixel zig-zags
  t + 2 tri(s + phase, p) over every phase of half-periods 2 to 64 with t = 0 to 3.
* The top-level testbench, test ``workload``, on six tiles of d = 252 - 4 tri(s, 63) (252 at column 0, 0 at
  column 63, 252 at column 126, 248 at column 127), written by ``model/gen_cases.py``'s ``write_case`` as in
  r33, at one and three passes.
* The same testbench on a copy of the RTL with ``FILL_LANES`` = 1, on the same two cases.

The scene vectors, the search script and the one-lane copy were written outside the repository for this run
and are not tests of the project.

Results
-------

Zig-zags that start at their peak, cycle model:

=============  ===========  ===========
half-period    trough 0     trough 2
=============  ===========  ===========
42             1,748        1,748
44             1,764        1,764
48             1,796        1,796
52             1,828        1,829
56             1,863        1,864
60             1,898        1,899
63             1,933        1,933
=============  ===========  ===========

The search's longest 1-pixel zig-zag at each half-period rises with the half-period (1,556 at 2, 1,668 at 16
and 32, 1,748 at 42, 1,853 at 54, 1,901 at 60, 1,917 at 62) and ends at 1,933 at half-period 63, phase 63,
trough 0, which is the scene above. No scene of the search took longer. The 0.5-pixel zig-zags took at most
1,556 cycles (half-period 2), and 1,348 at most from half-period 4 on.

At the ports::

   tile 2: out_last 1933 cycles after the previous one
   tile 5: out_last 1933 cycles after the previous one
   FIGURE tile_cycles 1933

=================  ============  ============
FILL_LANES         one pass      three passes
=================  ============  ============
2                  1,933         1,933
1                  1,933         3,072
=================  ============  ============

At two lanes the three-pass period is the warp side's tile, as the rule of 1,568 cycles or the warp-side tile,
whichever is longer, gives. At one lane three passes take 3,072 cycles on the fill side, which binds. The
specification's table of scenes with every row alike gains the half-period 63 row, and it and the README now
give 1,933 cycles as the worst found, still inside the 2,057 cycles a tile that 4K at 60 frames allows.

What failed or went unchecked
-----------------------------

All four bench runs failed the bench's goal of 1,550 cycles a tile, which is what they measure. The search
left out 1-pixel zig-zags of half-periods 4 to 53 with troughs above 3, zig-zags of other slopes, and scenes
whose rows differ. The regular bench runs were not repeated, since nothing that they build changed.
