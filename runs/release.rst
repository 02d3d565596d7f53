=======================
Release 1.0 rebuild
=======================

Release 1.0 is to come from one ``make signoff`` in a clean clone with an
empty ``build/``, run as a new user would with a fresh home folder. The
rebuild below started in this way and is not finished, so no release has
been made and no figure of the README comes from it yet.

First part
==========

``make signoff`` started at 00:36 UTC on 2026-12-22 in a clean clone at
commit a7abb67. After the bank group's GDS (136 minutes, ``bg-gds``) it was
stopped and started again in the same clone at commit 735a80d, which changed
only the order of the steps (both layouts before both sign-off runs), records
and documents. Its step list so far (``build/signoff_steps/summary.txt`` of
each start)::

    make signoff at commit a7abb67, started 2026-12-22 00:36 UTC
    bg-gds               ok        136 min
    make signoff at commit 735a80d, started 2026-12-22 02:53 UTC
    bg-gds               ok          2 min
    bg-views             ok          4 min
    bg-image             ok          1 min

The second ``bg-gds`` ran the bank group's final stage again (its ECO with
repair off and the GDS), which took two minutes.

* The bank group repeated R21 exactly: its clock-tree and global-route
  summaries, the violations of the first two detailed-routing passes
  (14,237 and 4,006) and the final DEF are the same as R21's.
* The top repeated T16 through the clock tree (identical placement, stitch
  and clock-tree reports). Its global route came out slightly different: the
  hold top-up added 233 buffers against 230, and the stage ends with setup
  +8.0 ps at SS (T16 +8.3 ps), hold +3.0 ps at FF and no overflow, 28,586
  cells against 28,592. From there on the rebuild is its own database, which
  its own sign-off run has to judge.

Detailed routing of the top began at 03:34 UTC and takes about 2 hours 50
minutes. What remains after it is the ECO and GDS, both sign-off runs, the
views and the own checks, about two and a half hours.
