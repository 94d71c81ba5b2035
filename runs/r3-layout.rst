r3: names for the register check, clock gate drive, hold and slew margins
==========================================================================

Run
---

r3 takes the RTL of this record's commit (``wino_dft8`` with plain odd-term vectors) through the flow in
``build/flow_r3``: synthesis with ``SYNTH_ARGS = -noabc -nofsm``, floorplan on the frozen outline, placement at 12
threads, and the tree and global route with the changes below.

Synthesis and the register check
--------------------------------

Synthesis (13 min): 169,601 cells, 15,274 flip-flops, 20,929.6 um2 of standard cells, SLVT 15.1%, 80 clock gates,
14 fakeram_256x64 and no fakeram_256x128. The floorplan gives a core of 65,226 um2 (the frozen outline), 47.1%
utilized.

``signoff run --only rtl`` on this synthesis, with the floorplan database as the layout (its scan-enable inverters
renamed as the tree step renames them, since their names clash with their nets otherwise), failed in 511 s: 3,077
of 15,511 next states differ. The recoded state register of ``u_write_sequencer`` is gone from the list, and the
odd-term registers of ``wino_dft8`` keep their names. What is left comes through 22 registers of the Winograd
array that have no partner in the netlist (bits 21 and 22 of the 22-bit fields of ``radix2_out_real`` and
``radix2_out_imag``, bit 43 of ``bypass_*_4`` and ``bypass_*_5``, bit 21 of ``x0_*_1`` in columns 0, 2 and 4)
and 4 netlist registers without an RTL name (``_313976_`` to ``_313979_``). These look like registers that
synthesis merged with an equal one, whose survivor lost its name; that is not yet traced.

Bench on this RTL (run ``r3_function``, ``signoff run --only lock,design,bench,coverage,mutants``): all passed,
mutants 28 of 30 and 17 of 20 in control, the same survivors as r2. The Winograd unit bench passed.
