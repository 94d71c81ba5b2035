r18: the clock step of the ECO stage on r17's routed database
=============================================================

Why it ran
----------

Sign-off run r17s left two items open that r14, the layout before the power-up repair, had met: setup at SS
missed by 64.1 ps on 91 endpoints (r14: -41.3 ps on 32), and two register clock pins saw more than 60 ps at TT,
``u_bank_xbar.bank_addr[12]`` with 88.0 ps and ``u_wino_array.g_row[1].u_row.out_imag[93]`` with 67.4 ps
(``runs/r17-tree-balance.rst``). The Vt step had stopped at -64.1 ps from its 13th round on, with 91 endpoints
left: their paths were already of the fastest flavour.

Cause
-----

A new session read r17's ECO result at SS with sign-off's extraction (``fail.tcl``, a probe, not committed). The
98 endpoints under 0 ps were registers of the Winograd rows (``out_*``, ``base_*``, ``v_*``, ``y0_*``), the column
stages (``diff_*_1``, ``sum_*_1``) and the rotators, at the end of paths of about 24 logic stages whose cells were
already of the fastest flavour. Most of these registers' own paths out had 170 to 770 ps to spare; those of the
column stages' ``diff_*_1`` (22.0 to 107.3 ps) and the rows' ``v_*_1`` (72.2 and 90.5 ps) had less. So a later
clock at the capturing register can lend its paths out's slack to its paths in. What bounds that is hold into the
register at FF, and in four of five registers probed it was the scan input, not the functional one: in
``out_real[103]``, ``SI`` had +27.7 ps at FF and ``D`` +88.5 ps.

The two clock pins hang at the far ends of long wires. ``clknet_5_4_0_clk_regs``, a level-5 net of the register
tree, runs from (102.9, 84.2) um down to ``bank_addr[12]`` at (97.2, 44.6) um and on to a leaf buffer at y = 13.0
um; every load beyond 20 um of the driver sees 80 to 103 ps at TT, but only ``bank_addr[12]`` is a register pin.
``out_imag[93]`` sits at x = 193.8 um, 79 um from its leaf buffer and the leaf's eight other registers (x = 101.8
to 114.9 um), and gets 67.4 ps and 19 ps more latency than they do. Both registers had room for a later clock.

Change
------

``flow/eco_clock.tcl`` and ``make eco-clock`` (commit c237dd9 made it part of the ECO stage; the commit of this record
takes it out of the stage again, since it has no routed result, and adds the two changes after each route below;
doc/spec.rst, Clocking and ECO stage). The clock step reads the ECO stage's result with its final report's
extraction and takes all its decisions on that timing, before its first edit:

- each register that misses 5 ps of setup gets up to four BUFx2 (R) in front of its clock pin, where its paths out
  keep 20 ps and its functional inputs' hold 10 ps, with steps of 27 ps at SS and 14 ps at FF a buffer;
- the scan input of such a register gets buffers of its own where the later clock would leave it under 10 ps of
  hold;
- a register that its paths out leave below 0 ps gets more where the registers at their ends have room to move too;
- a register clock pin over 60 ps at SS gets one buffer of its own beside it;
- registers on functional port paths stay within 30 ps of their mean; clock gates and SRAMs are left alone.

The steps come from the step's first runs: over 170 buffers a new session read 26.95 ps at SS and 13.59 ps at FF.
Those first runs had also timed each edit in their own session, and read setup at -1,919.9 ps and a step of 0.0
ps where a new session on the same result read -61.6 ps and 27 ps a buffer, so the step now times nothing after
an edit. It edits the database directly, legalizes only the new buffers with every other cell locked, and fails if
one of those moved.

Run r18: the clock step
-----------------------

The clock step ran on r17's ECO result (its Vt step, copied into a variant of its own; the same script and input as
r17's stage). It placed 234 clock buffers at 174 registers (126 with one, 36 with two, 12 with three) and 38 in
front of scan inputs, and three for clock slew (``bank_addr[12]``, ``out_imag[93]``, ``q_imag_local[10]``; the fourth
register over 60 ps at SS, ``q_imag_local[9]``, had 26.9 ps on its paths out and no room). The second level gave
``diff_imag_1[21]`` three buffers by moving seven ``prod_imag_2`` registers of the same column by one to three.

A new session on the edited database, with sign-off's constraints and r17's extraction (the new nets not yet
extracted; ``verify.tcl``, a probe):

=============================  ====================  ======================================
Corner                         r17 (ECO result)      r18 clock step, before its route
=============================  ====================  ======================================
setup at SS                    -64.1 ps, 91 endp.    -18.0 ps, TNS -39.4 ps, 12 endpoints
hold at SS, TT, FF             +19.3, +18.9, +5.2    +19.3, +18.9, +5.2 ps
setup at TT, FF                +110.7, +162.5        +115.5, +159.3 ps
register clock pins over 55    4 at TT (88.0 ps)     1 at TT (56.5 ps, ``q_imag_local[9]``)
=============================  ====================  ======================================

The worst endpoint left is ``g_row[2].u_row.base_imag_1[18]`` (-18.0 ps), whose functional hold at FF (45.3 ps)
allowed two of the three buffers it needed.

Routes
------

Both routes ran in the flow's own route stage (``do-5_2_route``) at 8 threads, in the router's incremental mode:
the nets whose pins changed had lost their wires, every other net kept them.

==============================  ============================  ==========================================
                                r18a (commit c237dd9)         r18b (neighbours routed again)
==============================  ============================  ==========================================
nets without wires              396                           2,342 (396 and 1,946 of neighbours)
pin access                      7 min 15 s                    9 min 5 s
iteration 0: violations, time   1,059, 34 min                 3,996, 30 min
iteration 1: violations, time   548, 36 min                   681, 32 min
iteration 2                     DRT-1231 after 1 min          DRT-1231 after 1 min
pin without access point        ``g_row[1].p_imag_2[19]/SE``  ``u_group_assembly.wino_imag[187]/SI``
stage time, peak memory         1 h 21 min 47 s, 48.9 GB      1 h 16 min 16 s, 48.9 GB
==============================  ============================  ==========================================

In r18a the register whose scan enable lost its access point abuts a new buffer, and its net had kept its wires.
r18b therefore also took the wires of every net of a cell within 0.5 um of a new buffer, in its row or the next
ones; its stop came at a scan input 30.6 um from the nearest new cell, on a net that had kept its wires. So the
incremental mode does not serve here: in later iterations it rips up nets that it gave no access points at the
start. The clock step now takes the wires of every signal net by default (``ECO_CLOCK_REROUTE = all``) and keeps
their guides, so that the route stage routes the whole block from them, as in the flow; that route took 2 h 31 min
on r17.

Run r18c: the route from the guides
-----------------------------------

``make eco-clock`` at 8 threads at commit 640a5d8, from 13:41: the clock step (the same 234, 38 and 3 buffers;
187,830 more nets lost their wires), then the flow's route stage from the guides of every net, fill, the final
report and the GDS, in 2 h 26 min. The route ended clean after six iterations (55,448 / 8,719 / 6,837 / 231 / 6 /
0), in 1 h 57 min, at 47.7 GB (r17's route: 55,171 / 8,952 / 6,599 / 217 / 8 / 0 in 2 h 31 min).

``runs/r18-route.png`` is r18c's routed database (``make layout-image``, registers coloured by unit).

Its final DEF holds 339,584 ``RECT`` patch shapes in its nets, against 338,781 in r17's: the flow's own route stage
writes them on an ECO's database too.

A new session with sign-off's constraints and the final report's extraction (``verify.tcl`` again, the same probe
as above; not a sign-off run):

=============================  ====================  ====================================
Corner                         r17 (ECO result)      r18c (routed, final report's SPEF)
=============================  ====================  ====================================
setup at SS                    -64.1 ps, 91 endp.    -15.1 ps, TNS -50.5 ps, 16 endpoints
hold at SS, TT, FF             +19.3, +18.9, +5.2    +18.7, +18.3, +0.5 ps
setup at TT, FF                +110.7, +162.5        +117.8, +163.1 ps
register clock pins over 55    4 at TT (88.0 ps)     1 at TT (56.9 ps, ``q_imag_local[9]``)
=============================  ====================  ====================================

The hold at FF now binds at SRAM address pins (``g_buf_a[3].u_bank.u_ram/addr_in[4]``, +0.5 ps), whose paths the
whole new route changed: sign-off holds them with the SRAM's check derates, which this probe does not read. So r18c
is not a sign-off result yet: it needs ``make signoff`` with the clock step in the stage (or ``signoff run -D
variant=eco_clock``), and the hold at those pins may need the Vt step's hold rule after the route.

Minimum-area patches
--------------------

The earlier ECO routes (r11e, r12e) wrote no minimum-area patch shapes. A probe on ORFS's ``gcd`` design for
ASAP7 (4 threads, not committed) counted the ``RECT`` patches in the DEF of three routes of the same global route:
the flow's own route stage 507; a new plain session routing from the guides with the same arguments 507; and that
route with the wires of every 20th signal net removed and routed again in the incremental mode 508. So neither a
session of its own nor the incremental mode drops patches on that design, and the cause of r11e's and r12e's loss
is still not found; the clock step's route therefore runs in the flow's own route stage, and r18c's route there kept them (below).

Run r18cp: sign-off's timing items on r18c
-------------------------------------------

``signoff run signoff/dft_precoder.toml -D variant=eco_clock --only clocks,slack,electrical -j 10 --out
build/signoff_r18c`` at commit fa9c9f6, 16:10 to 16:31, beside a CI run. It is no sign-off run (``--only``), and it
read the present ``signoff/pending``, whose rows name r17's figures:

=============================  ==================================  ==================================
Item (both modes)              r17s (delivered r17)                r18cp (r18c)
=============================  ==================================  ==================================
setup at SS                    -64.1 ps, 91 endpoints, -2.07 ns    -15.1 ps, 16 endpoints, -0.05 ns
setup at TT, FF                +110.7, +162.5 ps                   +114.5, +164.5 ps
hold at SS, TT, FF             +19.3, +18.9, +5.2 ps               +18.7, +18.3, +0.5 ps
clock slew at TT               88.0 ps, 2 pins over (fail)         56.9 ps, none over (pass)
port skew, functional mode     36.3, 31.0, 27.9 ps                 32.9, 25.4, 22.0 ps
port skew, shift mode          43.5 ps at SS (limit 500 ps)        83.2 ps at SS (limit 500 ps)
electrical                     pass                                pass, 13 of 13
=============================  ==================================  ==================================

The hold at FF (+0.5 ps, with the SRAM's check derates) is at ``g_buf_a[3].u_bank.u_ram/addr_in[4]`` from
``u_bank_xbar.bank_addr[28]``. The worst setup path runs from ``u_wino_array.route_dft2[2]`` to
``g_row[2].u_row.base_imag_1[18]``, whose hold allowed two of its three buffers. The shift mode's port skew grew by
the buffer at ``out_imag[93]``, the end of a scan chain. The clocks group failed only on its pending row, which
nothing under it fails on r18c. The other checks (routing, DRC, LVS, the register check, power, drop) and the own
checks have not been run on r18c.

Result
------

r18c is routed clean with the minimum-area patches, and sign-off's timing items read setup at SS -15.1 ps, hold
met at every corner and the clock slew and port skew within their limits (r18cp). It has not had a whole sign-off
run, so r17 stays the delivered layout and sign-off run r17s its record; setup at SS (-64.1 ps) and the clock slew at
TT (88.0 ps) stay open in ``signoff/pending``. Making r18c the delivered layout takes the clock step into the ECO
stage's delivered variant and ``make signoff`` with the own checks.
