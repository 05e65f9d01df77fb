==========
Run table
==========

Each row is one run of the flow. Slack is at the slow corner for setup and
the fast corner for hold, in ps. Overflow is global-routing overflow, DRC
the router's violation count.

==========  =======  ======  ========  =====  ========  =====  ========  ==============================
Run         Stage    WNS     TNS (ns)  Hold   Overflow  DRC    Area um2  Note
==========  =======  ======  ========  =====  ========  =====  ========  ==============================
syn-l3      synth    -81     n/a       n/a    n/a       n/a    29,752    LANES 3, estimate before placement
syn-l2      synth    n/a     n/a       n/a    n/a       n/a    27,901    LANES 2, chosen
pnr-1..3    place    -162    -144      n/a    0         n/a    32,133    stopped at the slack checks
pnr-4       final    -36.5   -1.5      +2.2   0         0      33,964    stop levels relaxed to -300 ps
pnr-5       final    -43.8   -0.96     -4.2   0         0      33,994    first tracker and dispatch fixes
timing-9    place    -133.7  -6.4      n/a    n/a       n/a    n/a       RTL timing pass; wake OR leads
ci-dry-1    place    -80.6   -9.5      n/a    n/a       n/a    32,060    CI on a clean clone, commit b18b9f7
ci-dry-1    route    -50.8   -14.1     +6.5   0         0      33,881    after routing and repair, not extracted
==========  =======  ======  ========  =====  ========  =====  ========  ==============================
