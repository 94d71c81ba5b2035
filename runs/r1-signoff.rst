r1 sign-off: the first whole sign-off run on a routed layout
==============================================================

Run
---

``signoff run signoff/dft_precoder.toml --record`` in both modes (``func`` and ``shift``), on a checkout of commit
d68b19a (the frozen RTL, synthesis s4), with the routed database of r1 (``runs/r1-first-route.rst``). The route is
the one made with ``DETAILED_ROUTE_END_ITERATION=1``: the router's iterations 0 and 1 only, so the layout still
holds the violations that those two iterations left. Fill, the final report and the GDS followed with ``make
final``.

The machine stopped while the run was in its last checks. The checks below are those that the run printed before
then. The run printed no result for ``routing``, ``levels``, ``goals`` and ``faults``, and no verdict, and its
``--record`` file was lost with the machine, so ``runs/signoff.csv`` is not yet in the repository. The next whole
run records it.

Passed
------

lock, design, bench, structure, coverage, grid, macros, placement, equiv, crossings, gatesim (22 items),
mutants, power, parasitics, corners, exceptions, constrained, sdc and ir.

- power: 87.9 mW at TT over the workload run.
- ir: worst drop 4.29 mV, 0.61% of VDD, against the specification's 3%.

Not applicable: frozen, rebuilt and antenna. Open by its pending row: size.

Failed, with what each needs
----------------------------

``rtl`` (registers)
  2,985 of 15,286 register next-state functions differ between the RTL and the synthesized netlist. 29 are in
  ``u_addr_gen.u_write_sequencer``: Yosys's FSM pass recoded its ``move`` state to one-hot, so ``move[2]`` and
  ``move[3]`` exist only in the netlist. The other 2,956 are unmatched registers in the Winograd array: the
  unpacked arrays ``odd_real_2`` and ``odd_imag_2`` of ``wino_dft8`` are renamed in the netlist
  (``odd_real_2[0][0..35]``), and every register whose next state reads them follows. Needs: synthesis without
  FSM recoding (``-nofsm``) and the two arrays as plain vectors. Both are in synthesis r3, which removed these
  two causes and showed a third (``runs/r3-layout.rst``).

``electrical`` (slew)
  67, 60 and 90 pins over the 0.32 ns transition limit at SS, TT and FF, in both modes; the worst is
  ``_253446_/A`` at 0.391 ns. The flow's last slew repair saw only global-route wires. Needs:
  ``repair_design`` on the routed database with extracted wires, as a scripted ECO stage.

``slack``
  Setup in ``func`` at SS: worst -188.9 ps, TNS -97.3 ns, 1,857 endpoints (pending row). Hold in ``func`` and
  ``shift``: -2.8 ps at SS (input ``in_data[6]``), -3.1 ps at TT and -7.3 ps at FF (SRAM address pins), 2 to 8
  endpoints each. Needs: for setup, the RTL change of s7 and the output-stage change of r2 (both after this
  run) and the tree's gated branches; for hold, a larger hold margin in the flow's repair, or the ECO stage.

``clocks``
  Port skew in ``func`` at SS, TT and FF: 80, 69 and 61 ps against 50 ps on ``core_clk``, worst at
  ``u_bank_xbar.bank_addr[7]``. Clock slew at TT in both modes: 158 ps against 60 ps at
  ``u_ring_slave.scratch[8]``, 35 pins, all on one leaf net of ``ring_clk``. Needs: the port registers on
  one leaf level of the tree, and that ``ring_clk`` leaf net split or buffered.

``lvs``
  758 shorts, among them VDD to VSS: the route that stopped after two iterations. Needs: detailed routing to its
  end with no violation.

``drc``
  Eleven rules that are not stock markers: M2.S.6 1, M4.AUX.3 42, M4.S.1 86, M4.S.2 130, M5.S.1 4, M5.S.2 16,
  M6.AUX.3 114, M6.S.1 576, M7.AUX.3 2, M8.S.5 11 (on the power grid's M8 straps near x = 228 to 231 um) and
  V4.S.1-2-3 16, found in 138 of 690 windows; the run left 72,439 markers of the kit's stock rules unjudged, as
  the check does. Needs: a finished route; the M8 spacing needs a look at the power grid there.

Each failing check has its row in ``signoff/pending`` with these figures. ``routing`` was not printed, but a
route stopped after two iterations fails it; it has a row too, with the router's own count.
