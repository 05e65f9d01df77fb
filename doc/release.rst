=======
Release
=======

A release of ``mee_slice`` is the set of hand-off views built from one
signed-off layout, together with the commit that builds them. The views and
what each holds are described in ``doc/integration.rst``.

=========================================  ==========================================
View, in ``build/mee_slice/views``         Content
=========================================  ==========================================
``mee_slice.gds``                          routed layout merged with the cells
``mee_slice.lef``                          abstract for the top's floorplan and router
``mee_slice_slow.lib``, ``_fast.lib``      timing models at SS and FF
``mee_slice.v``                            scan-inserted netlist
``mee_slice.scan_chains``                  chain description
``mee_slice.func.sdc``, ``.shift.sdc``     constraints of both modes
``mee_slice_slow.spef``, ``_fast.spef``    parasitics of each corner
``mee_slice.power.txt``                    power at full load and idle, clock gating
=========================================  ==========================================

Rebuilding the views
====================

Every view is made by ``make`` from a clean checkout with the installed
tools. The targets, in the order they are run:

==================================================================  ==============================================
Command                                                             Does
==================================================================  ==============================================
``make final``                                                      synthesis and layout up to the merged GDS
``make views``                                                      every view above
``make abstract``                                                   the LEF and the two models alone
``make check-abstract``                                             reads the LEF and models as a top does
``make -f tests/cases/check_abstract.mk check-abstract-fault``      shows the abstract check failing on two bad
                                                                    LEFs and passing the good one
``make checks``                                                     the project's own measurements on the layout
``make signoff``                                                    the layout and the views, then the sign-off
                                                                    command, the own checks and the abstract check
==================================================================  ==============================================

On layout fix-4 at eight threads, ``make abstract`` took 1.5 minutes from
the final database, ``make views`` then 9 minutes, of which 8.7 went to the
gate-level runs of the power table, the abstract check 19 s and its fault
cases 41 s (``runs/views_fix4.rst``).

A whole ``make signoff`` needs 84 GiB of memory and swap together, and adds
a swap file of the shortfall and of zswap's pool at its most, with zswap in
front of it, where it runs as root; see the README, Memory of a whole
sign-off run.

Release record
==============

Release 1.0
-----------

:Release commit: ``4ccfa8a``. Its flow builds layout fix-4, the RTL of
    ``5a4d7f6`` laid out by the flow of ``fd0ae4e`` on the outline fixed
    at freeze (``runs/layout_fix4.rst``); the views are those of
    ``runs/views_fix4.rst``.
:Release run: so-rel21, ``make signoff THREADS=8 SIGNOFF_JOBS=6
    SIGNOFF_ARGS=--release`` from a clean clone of ``4ccfa8a`` with an
    empty build folder: the make run rebuilt fix-4 and its views, and
    ``signoff run signoff/mee_slice.toml -j 6 --release`` printed SIGNOFF
    PASS with the release bars (29 checks passed, among them record;
    frozen, antenna, rebuilt, levels and faults not applicable;
    ``signoff/pending`` empty). The own checks and the abstract check of
    the same make run passed, and make exited 0. The sign-off command took
    3 hours 20 minutes, the make run 3 hours 50 minutes, on a machine of 15
    cores and 47 GiB with a 40 GiB swap file (``runs/so_rel21.txt``,
    ``runs/signoff_runs.rst``).
:Record: ``runs/signoff.csv`` holds the 21 figures that so-rec20 wrote
    with ``--record`` from a clean clone of ``e272da2`` on the same layout;
    so-rel21 measured all of them again, equal to the record.
:Open at the release: setup (+7.1 ps) and hold (+5.8 ps at FF) are below
    fix-3's +9.7 ps, the margin that closure aims to keep; the other
    open items are those of the README and of ``doc/integration.rst``.
:Later commits: from ``0a61734`` on, the flow builds layout fix-5, whose
    whole sign-off run so-rec22 passed and wrote the record of commit
    ``0027f07``, with fix-3's margins or better (``runs/layout_fix5.rst``).
    Its release run so-rel23 failed on the rtl check's time-out alone.
    From ``7360db7`` on, the RTL has four functional faults mended, which
    release 1.0 still holds, and the flow builds layout fix-6, released as
    release 2.0 below. To rebuild release 1.0, check out ``4ccfa8a`` and
    run the targets above.

Release 2.0
-----------

:Release commit: ``4e1139a``. Its flow builds layout fix-6, the RTL of
    ``7360db7`` with four functional faults of release 1.0 mended (a
    read's latency of 52 cycles, stray memory completions, a COMMIT
    across a reset, the read rate at five lanes), laid out on the outline
    fixed at freeze (``runs/layout_fix6.rst``); the views are those of
    ``runs/views_fix6.rst``, with the taps and fillers left out of the
    netlist.
:Release run: so-rel26, ``make signoff THREADS=8 SIGNOFF_JOBS=6
    SIGNOFF_ARGS=--release`` from a clean clone of ``4e1139a`` with an
    empty build folder: the make run rebuilt fix-6 (byte for byte the
    layout of so-rec25) and its views, and ``signoff run
    signoff/mee_slice.toml -j 6 --release`` printed SIGNOFF PASS with the
    release bars (30 checks passed, among them record; frozen, antenna,
    rebuilt and levels not applicable; ``signoff/pending`` empty).
    ``make checks`` and ``make check-abstract`` then passed on the same
    build. The sign-off command took 3 hours 59 minutes, the make run 4
    hours 35 minutes, on a machine of 15 cores and 47 GiB with a 40 GiB
    swap file (``runs/so_rel26.txt``, ``runs/signoff_runs.rst``).
:Record: ``runs/signoff.csv`` holds the 21 figures that so-rec25 wrote
    with ``--record`` from a clean clone of ``e106be3`` on the same layout;
    so-rel26 measured all of them again, equal to the record.
:Open at the release: the tag unit's mask queue overflows under legal
    traffic when the slice is built with four or five lanes
    (``runs/mask_queue_probe.rst``); the release is laid out and signed off
    with two lanes, and ``LANES`` must not exceed 3 until the queue is
    mended. The other open items are those of the README and of
    ``doc/integration.rst``.
:Later commits: from ``0c17378`` on, ``dispatch`` reserves the tag unit's
    mask places, so the queue no longer overflows at four or five lanes,
    and the flow builds layout fix-7 (``runs/layout_fix7.rst``), whose
    whole sign-off run so-rec28 passed and wrote the record in
    ``runs/signoff.csv``. No release run has been made on fix-7. To
    rebuild release 2.0, check out ``4e1139a`` and run the targets above.
