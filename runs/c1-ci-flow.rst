c1: the CI flow at full size
============================

``make ci-flow`` synthesizes, floorplans and places the design in ``build/ci`` and then runs three jobs side by
side on the placed database: ``ci_checks.tcl`` with ``ci_report.py`` and the withdrawn-macro check, the floorplan
and scan check, and sign-off's early run. Its parts were first timed on the s3 netlist with 8 threads, and then
the whole target ran once from an empty ``build/ci`` on the s4 netlist (169,315 cells): 33 min 53 s, every check
passing.

================================================ ============= ============
Part                                             s3, in parts  s4, whole
================================================ ============= ============
synthesis (Yosys; ABC 822 s and 804 s of it)     17 min 22 s   17 min 33 s
floorplan, macros, taps, power grid              1 min 29 s    1 min 35 s
global placement, timing and routability off     4 min 52 s    2 min 40 s
repair (resizer)                                 5 min 8 s     3 min 9 s
detailed placement                               3 min 19 s    2 min 20 s
checks, side by side                             7 min 16 s    about 6 min
total                                            about 40 min  33 min 53 s
================================================ ============= ============

This is almost three times the CI budget of the flow (12 minutes). Synthesis and placement take 28 to 33 minutes
because the netlist has 3.4 to 3.9 times the planned cells (s1, s4), and synthesis alone is over 17 minutes. The
placer's timing-driven and routability modes (27 of the 32 minutes of global placement in p2) and the repair after
detailed placement are left out of CI: its checks are on constraints, macros, supplies, floorplan and scan, which
these steps do not change. Stopping CI after global placement would save another 5 to 8 minutes, at the price of
the legality check.

Result of the whole run on s4:

::

    PASS  lock / placement / exceptions / constrained / sdc (sign-off's early run)
    SIGNOFF PARTIAL dft_precoder (not signed off): 5 passed; not run: ...
    check_floorplan: all items passed
    PASS scan_chains          8 chains of 2131 2131 2131 2130 2131 2131 2131 176 flops
    PASS sdc / check_setup / timing / placement / macros / power_grid (one line each)
    ci_report: all sections clean in .../ci_checks.log
    PASS: .../1_2_yosys.v has 14 fakeram_256x64 and no fakeram_256x128

Each check seen to fail
-----------------------

The project's checks were run on damaged copies of the CI database, constraints and netlist (kept out of the
repository). Each damage was made in a scratch OpenROAD session or with sed:

- ``check_macros.sh`` on the netlist with the first ``fakeram_256x64`` instance renamed to ``fakeram_256x128``:
  ``FAIL: ... names the withdrawn macro fakeram_256x128``, exit 1.
- ``ci_checks.tcl`` and ``ci_report.py`` on a database with bank ``g_buf_a[1]`` moved 5 um onto ``g_buf_a[0]``
  and one cell's VDD pin disconnected, and on constraints with ``out_valid`` left out of the output delays and an
  input delay on a port ``in_valid_typo`` that does not exist:

  ::

      FAIL sdc            [WARNING STA-0366] port 'in_valid_typo' not found.
      FAIL check_setup    Warning: There is 1 output port missing set_output_delay.
                          Warning: There are 2 unconstrained endpoints.
      FAIL macros         illegal macro: g_buf_a\[0\].u_bank.u_ram at 78055 1080 MX overlaps g_buf_a\[1\].u_bank.u_ram
      FAIL power_grid     unconnected supply pin: _185711_/VDD
      ci_report: 4 section(s) failed

  and on a database with one NAND2 cell moved onto another:

  ::

      [WARNING DPL-0005] Overlap check failed (1).
       _185827_ (NAND2x1_ASAP7_75t_R) overlaps _185711_ (NAND2x1_ASAP7_75t_R)
      FAIL placement      command failed: DPL-0033

- ``check_floorplan.tcl`` on a database with bank ``g_buf_a[0]`` turned to R0, ``in_valid`` moved to the north
  edge and an M7 wire on a reserved track, with a settings file that gives 50% utilization:

  ::

      FAIL utilization          47.00% at the floorplan, setting 50%, wanted 47% within 0.5
      FAIL orientation          wrong: g_buf_a\[0\].u_bank.u_ram R0
      FAIL sram_rows            not fixed and flush: g_buf_a\[0\].u_bank.u_ram at 78.055,43.080 FIRM
      FAIL keep_outs            load_slew7684 inside a keep-out, ...
      FAIL pin_sides            1 wrong: in_valid on north, wanted west
      FAIL m7_reservation       1 shapes on reserved tracks: bad_m7_net M7 wire at 19.328,50.000

  and on the database with the overlapping banks and one scan input left open:

  ::

      FAIL keep_outs            g_buf_a\[0\].u_bank.u_ram overlaps g_buf_a\[1\].u_bank.u_ram
      FAIL scan_chains          chain 2 branches or stops after 1673 flops (loads: ), 587 scan flops on no chain

  and on a database with bank ``g_buf_b[6]`` removed and an M8 wire on ``out_valid``, with a settings file
  that gives an aspect of 1:1:

  ::

      FAIL aspect               core 304.830 x 234.360 um, 1.301:1, setting 1.000:1, wanted 1.3:1 within 1.5%
      FAIL macros               13 fakeram_256x64, other blocks: none
      FAIL routing_layers       above M7: net out_valid

The report then also held a section ``unconstrained`` (``report_checks -unconstrained``). It passed on the
damaged constraints although two endpoints were unconstrained, so it could never fail and was removed;
``check_setup`` is what catches them. The ``timing`` section is a report and fails only when the timer gives no
worst slack.

The unconstrained-endpoint check also failed once on a real input. A first version of ``constraints/flow.sdc`` cut
all paths from ``test_mode`` with a false path, and ``check_setup`` on the p2 database reported
``There are 81 unconstrained endpoints`` (the clock gates' test enables). The flow constraints now give
``test_mode`` the same ten-cycle paths as ``scan_en`` (``constraints/flow_test_ports.sdc``).
