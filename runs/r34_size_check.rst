r34: the size check at the planned size of 50,000 cells
=======================================================

The specification plans about 50,000 standard cells, and sign-off reads ``cells`` in the limits as that
planned size, allowing the synthesized netlist 1.5 times it, buffers and ties aside. The limits now give
``cells = 50000``, so the bar is 75,000 logic cells. The value before was 100,000, a bar of 150,000.

This run synthesized release 1.1 (``make synth``) and release 1.2 (``make fill-stat-synth``, the patched
RTL) from commit aa11552, about a minute each, and ran sign-off's lock and size checks on each netlist with
an output folder of its own::

   signoff run signoff/tenon_cwf.toml --only lock,size -v --out build/signoff/size_11
   signoff run signoff/tenon_cwf_fill_stat.toml --only lock,size -v --out build/signoff/size_12

Both gave LOCK PASS (0 of 59 locked files missing or changed) and passed the size check::

   pass cells: 45742 cells (at most 75000), buffers and ties aside; 50000 planned
   figures: synth_cells=48828 logic_cells=45742 registers=10009
   pass cells: 45956 cells (at most 75000), buffers and ties aside; 50000 planned
   figures: synth_cells=49070 logic_cells=45956 registers=10044

===========  ===========  ===========  =========  ===========  ===========
release      synth_cells  logic_cells  registers  bar          margin
===========  ===========  ===========  =========  ===========  ===========
1.1          48,828       45,742       10,009     75,000       39%
1.2          49,070       45,956       10,044     75,000       39%
===========  ===========  ===========  =========  ===========  ===========

Both syntheses give the cell counts that the records of runs r30 and r32 hold (``runs/signoff.csv``). The
verdict of each run is SIGNOFF PARTIAL, since only two checks ran; no layout was built or judged.
