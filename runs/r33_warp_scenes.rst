r33: warp-side scenes with every row alike, and the one-lane figures at the ports
=================================================================================

The queue-depth table of the specification (section Warp side) comes from scenes in which every row of a
plane has its own random centre and every row of a zig-zag its own phase. Scenes in which all 16 rows carry
the same disparity row d(s), s being the source column, stall on the same banks in every row and run slower.
This run measured such scenes with the cycle model and at the ports, and measured tile latency and throughput
at one fill lane, which no regular bench run builds. RTL, model and testbench of commit aa11552 (unchanged
since 1.1), Verilator as in ``tb/run_bench.sh``.

What was run
------------

* The cycle model (``WarpSide`` of ``model/warp_cycles.py`` at a depth of 8) on tiles whose 16 rows all carry
  d(s), clamped to 0..255, counting from a tile's first luma beat to the next tile's.
* The top-level testbench, test ``workload`` (both inputs always valid, out_ready always 1), on vectors of six
  tiles written by ``model/gen_cases.py``'s ``write_case`` from the same disparity rows, with the luma and
  chroma of ``scene_tile``, the smooth weight table and a pass count of 1 or 3. ``FIGURE tile_cycles`` is the
  steady-state interval between out_last beats. At one pass that interval is the warp side's tile.
* The same testbench on a copy of the RTL with ``FILL_LANES`` = 1: tests ``latency`` and ``workload`` on their
  own vectors, and ``workload`` on the half-period 42 zig-zag at three passes.

The scenes, d in quarter pixels and tri(s, p) a triangle rising for p columns and falling for p, are
128 - 12 (s - 64) (a plane falling 3 pixels per column), 102 + 2 tri(s, 2), 100 + 4 tri(s, p) for p = 2 and
32, and 2 + 4 (42 - tri(s, 42)) (half-period 42, starting at its peak of 170). These vectors and the one-lane
copy were written outside the repository for this run and are not tests of the project.

Results
-------

=======================================  ============  ====================  =====================
scene, every row alike                   cycle model   bench, one pass       bench, three passes
=======================================  ============  ====================  =====================
plane falling 3 pixels per column        1,540         1,540                 1,568
0.5-pixel zig-zag, half-period 2         1,556         1,556                 1,568
1-pixel zig-zag, half-period 2           1,556         1,556                 1,568
1-pixel zig-zag, half-period 32          1,668         1,668                 1,668
1-pixel zig-zag, half-period 42          1,748         1,748                 1,748
=======================================  ============  ====================  =====================

Every tile after the first gave the same interval, for instance::

   tile 2: out_last 1748 cycles after the previous one
   tile 5: out_last 1748 cycles after the previous one
   FIGURE tile_cycles 1748

The model gave 1,524 for the falling plane with d = 80 or 176 at column 64, and 1,348 for the 0.5-pixel
zig-zag at half-period 4 (1,284 with its troughs at 100 or 101). Over centres at every fourth column, planes
rising 3 pixels per column took at most 1,448 cycles and planes falling 2.9 at most 1,444. The half-period 42
zig-zag takes 1,412 cycles when it starts at its trough, so its phase matters. With the warp side over 1,536
cycles the fill loses the overlap of its first-row read (32 cycles), so the three-pass period is 1,568 or the
warp side's tile, whichever is longer.

At one lane::

   tile 0, 1 passes: out_last 1109 cycles after the last color beat, first beat 87 cycles after
   tile 1, 2 passes: out_last 2133 cycles after the last color beat, first beat 1111 cycles after
   tile 2, 3 passes: out_last 3157 cycles after the last color beat, first beat 2135 cycles after
   FIGURE tile_cycles 3072

That is T(P) = 1,024 P + 85, the first beat at T(P) - 1,022 (the 512 beats leave on every other cycle) and
three-pass tiles every 3,072 cycles, on the bench's workload and on the half-period 42 zig-zag alike.

What failed or went unchecked
-----------------------------

Nine of the ten scene runs failed the bench's goal of 1,550 cycles a tile, which is what they measure. The
one-lane latency run failed the bench's two-lane expectations (512 consecutive beats and T0 = 52), and the
one-lane workload the goal. The regular bench runs were not repeated, since nothing that they build changed.
The interface's other corrections of this commit (the framing count after a dropped luma tile, the edge count
of the register port, the resets in test mode, reg_rdata after a read cut short, the warp-side busy bit and a
stopped reg_clk) were not simulated in this run.
