Top hold margin on the port paths alone, 2026-12-25
===================================================

In the release 1.1 candidate run the top missed hold by 0.16 ps on one port
path, ``eng0_wbeat_valid`` into its station's ``valid_q``, which the flow
had at +12.5 ps. The port budgets count from the mean clock arrival that the
constraints find after the tree, and the routed tree's mean lies up to
11 ps earlier at FF. The fix first tried (``f831061``) raised the top's
hold margin from 10 to 20 ps on every end.

Trials
------

Each trial laid the top out again (``make route-trembler_lb``, four
threads) against the partitions with the station minima
(``runs/2026-12-25-station-minima.rst``), and ``signoff run --only
slack,placement`` read it. Hold buffers are counted on the routed netlist
by ``scripts/hold_sources.py``.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers (input ports, scan links)
     - cell area (um2)
     - setup, hold (ps)
   * - margin 20 ps on every end (``f831061``)
     - 2,407 (1,625, 707)
     - 4,349.7
     - +49.3, +15.8
   * - margin 20 ps, ends under it padded up to it only
     - 2,165 (1,441, 706)
     - 4,339.1 (flow)
     - not read
   * - margin 10 ps, filter inputs 12 ps earlier in the repairs
     - 1,396 (1,355, 20)
     - 4,290.2
     - +30.1, +3.2
   * - margin 10 ps, engine and filter inputs 10 ps earlier
     - not counted
     - 4,302.5
     - +50.8, +7.4
   * - the same, against the partitions with the second minima
     - not counted
     - 4,232.2
     - +59.8, +10.5
   * - the same, against partition views that carry the minima
     - 1,206 inserted (895, 305 and 6 in the three repairs)
     - 4,257.8
     - +49.3, +8.5

The third trial meant to take the engine inputs earlier too, but its port
pattern (``eng_*``) matched none of the ``eng0_`` to ``eng3_`` ports; its
worst end was then an engine port path, ``eng0_wbeat_ctx[42]``, at
+3.2 ps, which the flow had at the 10 ps margin. That is the mean's move
that the port margin is for.

Change
------

``flow/common/post_cts.tcl``: where a level sets ``PORT_HOLD_EXTRA``, the
repairs after the tree take the engine and filter inputs' minimum input
delay that many ps below the constraints' 0; the later stages keep it,
since they read the constraints this stage writes, while sign-off reads
``constraints/``. The top sets it to 10 and keeps ``HOLD_SLACK_MARGIN`` at
10 ps, so port paths get 20 ps and every other end 10 ps, and its repairs
pad only the ends under the margin (``HOLD_REPAIR_ARGS``).

Result
------

With the partitions of the second minima
(``runs/2026-12-25-station-minima.rst``), sign-off's slack and placement
passed with setup +59.8 ps, hold +10.5 ps and 4,232.2 um2 of cells (goals
20 ps, 5 ps and 4,350 um2), and ``make flat-timing`` on those three layouts
passed in both modes: SS setup +34.94 (``func``) and +35.35 ps (``shift``),
FF hold +10.35 ps, and every partition input at least 8.9 ps after its
minimum (``u_slice2/eng_rreq_left_cb``). Clocks, electrical, power and the
other checks were left to the whole run.

Against the partition views that carry their budgets' minima
(``runs/2026-12-25-station-minima.rst``, third round), sign-off's slack,
placement and electrical passed at 4,257.8 um2, +49.3 ps setup and +8.5 ps
hold, and the flat timing passed with every partition input at least
11.9 ps after its minimum.
