Release 1.0 run, 2026-12-24
===========================

Release 1.0 is commit ``b550ca1``. A fresh clone of it with an empty
``build/`` ran ``make signoff SIGNOFF_RECORD=--record`` once, and then
``signoff run signoff/<level>.toml --release`` on each level against the
layouts of that run. This is the first ``make signoff`` that passed from
start to end. The commit differs from ``447eed8``, the previous release run
(``2026-12-24-release-run.rst``), only in the scan test's make file
(``65380ff``), one bench case (``9c21f35``), documents and run records, so
no input of the layout changed.

``make signoff``
----------------

The run took 121 minutes on 15 cores (``real 121m26s``). The partitions
were laid out side by side and signed off with six jobs each while the top
was laid out, and the top was signed off with 14 jobs. It ended::

    SIGNOFF PASS border_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ctx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trembler_lb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: trembler_lb func slow setup 32.34 hold 25.89 failures 0 PASS in 17 s
    flat: trembler_lb func fast setup 216.39 hold 10.14 failures 0 PASS in 18 s
    flat: trembler_lb shift slow setup 80.34 hold 25.89 failures 0 PASS in 24 s
    flat: trembler_lb shift fast setup 419.47 hold 10.14 failures 0 PASS in 25 s
    make signoff: every step passed

The routed DEF of every level is byte for byte that of the previous release
run, and ``runs/signoff.csv``, which this run wrote with ``--record``, is
unchanged. The GDS files differ only in their header's time stamp. The own
checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - scan shift (``make scan-<level>``)
     - 8 of 8 chains, protocol PASS
     - 8 of 8 chains, protocol PASS
     - 49 of 49 chains, protocol PASS
   * - floorplan check
     - 18 passed
     - 29 passed
     - 33 passed
   * - bump feed points
     -
     -
     - match the layout
   * - hand-off views
     - 14 of 14 read back, flat run on the views setup +34.66 ps
     -
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ctx_slice``
     - ``border_store``
     - ``trembler_lb``
   * - setup slack at SS
     - +34.7 ps
     - +213.8 ps
     - +53.1 ps
   * - hold slack at FF
     - +10.1 ps
     - +13.0 ps
     - +10.6 ps
   * - static IR drop (share)
     - 0.46% (1%)
     - 0.67% (1%)
     - 1.20% (2%)
   * - placed cells
     - 31,932
     - 16,792
     - 34,244
   * - hold buffers
     - 1,381
     - 2,480
     - 8,464
   * - mutants (all, control)
     - 30 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - coverage (lines, branches)
     - 429 of 429, 149 of 149
     - 79 of 79, 43 of 43
     - 710 of 712, 297 of 298
   * - ``drc`` windows checked
     - 36 of 160
     - 72 of 360
     - 242 of 1,210

The slice's mutant check now catches survivor 15 by the bench case of
``9c21f35``. The top's two unreached lines are the ``default`` arm of the
sensor interface's state machine (``tb/README.rst``).

Release bars
------------

``signoff run signoff/<level>.toml --release`` then ran on each level in
the same clone and on the same layouts, each with its own ``--out``, the
three side by side (11 jobs for the top, 2 for each partition; the top 95
minutes, the partitions 82 and 98). A release applies the release bars, lets
no open item stand, and compares every figure with ``runs/signoff.csv``::

    SIGNOFF PASS ctx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS border_store: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trembler_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at every level (21, 21 and 22 figures equal to
the recorded ones), and the mutant figures were those of the recorded run,
since the project's benches have no extra bench that a release would leave
out. ``signoff/pending`` holds one row, ``lanes16_filtered_one_beat_rate``,
which names no sign-off check, so the release runs did not read it.

Not run or left out: ``drc`` ran on the windows above, as the command
samples them. ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``frozen`` (nothing is frozen) and ``faults`` (none
is listed) had nothing to judge, and ``levels`` applies at the top only. The LANES 16 configuration was not laid out, and its rate miss
stands in ``signoff/pending``.
