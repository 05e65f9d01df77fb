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
==========  =======  ======  ========  =====  ========  =====  ========  ==============================
