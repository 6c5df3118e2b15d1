.. ============================================================================
.. runs.rst
.. Implementation runs of the snapshot engine
.. ============================================================================

=======
Runs
=======

Each run below was made with ``make place`` (runs 1 and 2) from the state of
the repository named in its row. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 35 ps setup uncertainty, after the placer's
own parasitics estimate, in the functional view (``scan_en`` held at 0).
Hold is not analysed before the clock tree. Overflow is the global
placer's routability estimate, the share of tiles over capacity. A dash
marks a figure that the run did not reach.

=====  ============================  ===============  =========  ========  ======  ========  =====  ============
Run    State                         Stage reached    WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Cell area
=====  ============================  ===============  =========  ========  ======  ========  =====  ============
1      RTL at ORDER_DEPTH 64, first  global place     +124.7     0         --      7.6%      --     --
       flow scripts                  (failed in
                                     detailed place)
=====  ============================  ===============  =========  ========  ======  ========  =====  ============

The records of the runs that decided something are in this folder, one
file per run.
