Metal-only changes
==================

A change after the base masks are made is an ECO on the routed database of
its level. The frozen sources and flow stay as they are, so ``make
route-<level>`` always rebuilds the base. Each ECO has a folder here with a
patch of the sources, a router script ``flow/eco/<name>.tcl`` and a sign-off
configuration ``signoff/eco_<name>.toml``. ``eco/eco.mk`` holds the targets.

How an ECO is built
-------------------

``make eco-<name>`` runs these steps into ``build/eco/<name>/``, from the
base that ``make route-<level>`` left in ``build/<level>/final/``. It never
rebuilds the base.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - copy of ``rtl/``, ``tb/``, ``models/``, ``views/``,
       ``constraints/``, ``designs/``, ``doc/`` and ``design.json``, with
       the ECO's patches applied by ``patch -p1``; the design descriptions
       of the copy name the copy's files (``eco/relocate.py``)
     - ``src/``
   * - synthesis of the patched level with the project's own command
     - ``synth/<level>.v``
   * - the router script on the base database: an incremental global route
       around the edits, the touched nets' wires destroyed, and a detailed
       route of them from M2 to the level's top layer
     - ``flow/results/asap7/<level>/eco/6_1_fill.odb`` and ``eco.rpt``
   * - the flow's final report and GDS merge on that variant
       (``do-6_report do-gds``)
     - ``final/<level>.{odb,def,v,spef,gds}``

No cell is added, moved or removed, so the fill cells of the base stay too.
A router script uses the procedures of ``flow/eco/eco_route.tcl``:
``eco_connect`` moves a pin to a net (taking ``dont_touch`` off the cell and
nets for the edit and putting it back), ``eco_new_net`` adds a net, and
``eco_close`` routes what the edits touched and fails on a net left without
wires or on a routing violation.

``make signoff-eco-<name>`` runs the sign-off checks of the ECO into
``build/signoff/eco_<name>``: ``frozen``, ``equiv`` (against the patched
and resynthesized RTL), ``rtl``, ``bench`` (the patched bench), ``slack``,
``electrical``, ``routing``, ``drc`` and ``lvs``. Its configuration is the
level's own, with the same locked limits, and adds ``[frozen]``: the base
cells and fill, ports, pins and outline stay, and so do the layers above the
level's top routing layer. M1 is not held, because each new via onto a
cell's pin counts there. The configuration's goals (cells added, removed
and moved, nets rerouted) are judged in a whole run. ``make eco-trials``
builds and signs off every ECO, one sign-off at a time, and times the top
flat with the changed slice (``flat-timing-eco-slice_cut_row``, with the
other levels' runs from ``ECO_BASE_RUNS``, by default ``build/signoff``). The trials are not part
of a release, and ``make signoff`` runs none of them.

Trials
------

.. list-table::
   :header-rows: 1

   * - ECO
     - level
     - change
     - cells used
   * - ``revision_0x32``
     - ``trembler_lb``
     - revision code 0x31 to 0x32: bits 0 and 1 move to their other tie
     - none
   * - ``slice_cut_row``
     - ``ctx_slice``
     - a superblock row that a frame start cuts short counts in ``ROWS<k>``
       (``slice_cut_row/README.rst``)
     - one spare flip-flop and five spare gates of the nearest pool (``p15``)

Both trials were made on the base of release 1.2 and run at its commit,
``90fcf96``: their patches, router scripts and ``[frozen]`` figures name
that base's cells, nets and counts. No later layout needs them, and
neither ``make signoff`` nor CI runs them.
