FILLSTAT ECO (release 1.2)
==========================

Release 1.2 adds the FILLSTAT register as a functional ECO on the routed 1.1 layout. The frozen RTL, model,
testbench and flow stay as they are, so ``make`` still rebuilds the 1.1 database. The specification's section
Fill statistics gives the function, the counter's design and how the ECO is made.

=========================  ===========================================================================
file                       contents
=========================  ===========================================================================
rtl.patch                  the RTL change: ``fill_stat.sv``, the lanes' output buffer bit, the read
                           multiplexer at 0x11
model.patch, tb.patch      the reference model and the testbench, with FILLSTAT and its cases
design.json                the ECO's design description, naming the patched copies under build/
read_patch.v               the read path that the ECO adds to the hold register's D inputs
added_logic.py             the table of cells to add, from the patched synthesis and the read path
eco_fill_stat.tcl          new cells, placement, scan chains and clock on the routed database
eco_fill_stat_hold.tcl     setup resizing of the new cells and hold repair, one mode a session
start_figures.py           the start's sign-off figures against the record of release 1.1
start.sha1                 SHA-1s of the start, written by ``make fill-stat-start``
fill_stat.mk               the make targets below
=========================  ===========================================================================

=========================  ===========================================================================
target                     does
=========================  ===========================================================================
fill-stat-sources          copies rtl/, model/ and tb/ to build/fill_stat/ and applies the patches;
                           a hunk that needs an offset or fuzz fails
fill-stat-synth            the patched RTL through the flow's synthesis (the ECO's files.synth)
fill-stat-cases            writes tests/cases/fill_stat/ from the patched model
fill-stat-cases-check      fails where those vectors differ from what the model writes today
fill-stat-function         the patched model's tests, the vectors, and sign-off's function checks
fill-stat-start            compares the start's figures with the record and writes start.sha1
eco-fill-stat              the ECO in rounds, from the checked start to its GDS
signoff-fill-stat          the ECO, its sign-off (recorded) and the own checks on its files
=========================  ===========================================================================
