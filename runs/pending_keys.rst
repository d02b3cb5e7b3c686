Pending keys without a colon
============================

The two rows of signoff/pending that waive the port-register spread of the A0 and A1 tops were keyed ``layout_report_ecmp_classifier_a0:clocks:clk_core_port_spread_SS_31.1ps`` and the same for ``_a1``. That is the form of the sign-off command's own keys (NAME:CHECK:ITEM). The requirements keep a colon out of the key of every row that one of the project's scripts reads, so that the command and the project never share a form.

Fix
---

Each row is now keyed ``layout_report_LEVEL_ITEM``, for example ``layout_report_ecmp_classifier_a1_clk_core_port_spread_SS_31.1ps``. The item still names the clock, the corner and the bound, and the verdict waives only that clock's port-spread failure at that corner, at or under the bound, as before.

Without the colon, one level's key begins another's: ``layout_report_ecmp_classifier_`` begins the rows of ``ecmp_classifier_a0`` and ``ecmp_classifier_a1``. The verdict is therefore given every level of the project (the names of the configurations in signoff/, read by make), and a row belongs to the longest level that its key begins with. A row under ``layout_report_`` that carries a colon, or that begins with no level of the project, fails every verdict. No other row of the project's scripts in signoff/pending had a colon, and the case file of ``check-layout-pending`` was keyed the same way.

``check-layout-verdict`` now runs 12 bad inputs and two good ones against the real pending list:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - Now
   * - SS spread 31.1 ps of the A1 top, TT and FF clean
     - OPEN
     - OPEN
   * - every corner clean, read as the plain top, whose name begins those of A0 and A1
     - not run
     - PASS
   * - the seven failing report sets of the earlier record, and every corner clean under the A1 row
     - FAIL
     - FAIL, each on its own line
   * - a row that names the level alone, or no bound
     - FAIL
     - FAIL
   * - a row keyed with colons in the old form
     - the form in use
     - FAIL (``carries a colon``)
   * - a row whose level is misspelt (``ecmp_clasifier_a1``)
     - ignored
     - FAIL (``names no level of the project``)

The good case of the plain top was seen to fail when the verdict was given that level alone, because both real rows then fell under it and nothing that they name failed.

Runs
----

On the existing reports of the working build, whose layouts are those of release 2.2, the verdicts end as before::

    OPEN: SS: clocks: clk_core registers on paths to and from the ports of ecmp_classifier lie 31.1 ps from the mean of all registers, more than 30 ps; pending layout_report_ecmp_classifier_a0_clk_core_port_spread_SS_31.1ps (at most 31.1 ps): ...
    layout verdict of layout_report_ecmp_classifier_a0: OPEN
    OPEN: SS: clocks: ... lie 31.1 ps ...; pending layout_report_ecmp_classifier_a1_clk_core_port_spread_SS_31.1ps (at most 31.1 ps): ...
    layout verdict of layout_report_ecmp_classifier_a1: OPEN
    layout verdict of layout_report_bank_tile_a0: PASS

The verdicts were run with the command lines that ``make BASE=a0 layout-report-top`` and ``make BASE=a0 ECO_NAME=a1 layout-report-eco`` print, since the make targets would first rebuild the A0 and A1 flows in this new checkout. The case of ``check-layout-pending`` was run the same way on the A0 tile's reports, and fails on its row as it must. The sign-off command's lock check on ``ecmp_classifier_a1`` passed with the new rows, which it reads as the project's own. No layout, sign-off run or RTL change was made, and every GDS keeps its sum of release 2.2.

A CI trial on a clean clone of ``7871cec`` with an empty build and an empty HOME passed all 64 targets in 833 s, ``check-layout-verdict`` among them in the layout part (9 s).
