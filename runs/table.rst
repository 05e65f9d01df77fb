==========
Run table
==========

Each row is one run of the flow. Slack is at the slow corner for setup and
the fast corner for hold, in ps; from mm-1 on, the worst over both modes.
Overflow is global-routing overflow, DRC the router's violation count.
Placement slack is on estimated wires with ideal clocks, route slack on
global routes, and ECO slack on extracted parasitics with coupling.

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
base-1      route    -50.8   -14.1     +6.5   0         0      33,881    commit 922c31c, func mode only, as ci-dry-1
mm-1        place    -102.7  -10.4     n/a    0         n/a    32,124    922c31c RTL, both modes, port buffers
mm-1        eco      -6.3    -0.07     +10.3  0         0      34,312    extracted, after the ECO stage
final-1     eco      -35.8   -10.0     +12.4  0         0      n/a       timing-round RTL at b020648
final-2     place    -148.6  n/a       n/a    n/a       n/a    n/a       no clock gates on the completion output; stopped
final-3     place    -67.1   -12.5     n/a    0         n/a    33,368    frozen RTL, commit 357816f
final-3     cts      -34.0   -8.7      +7.0   n/a       n/a    35,112    after the tree and repair
final-3     route    -39.9   -13.6     +7.9   0         0      35,387    after repairs on global routes
final-3     eco      -18.5   -0.38     +10.1  0         0      35,609    extracted, five ECO rounds allowed
fix-1       place    -65.5   n/a       n/a    0         n/a    n/a       flow of 8f1996d, scan-enable slew repaired
fix-1       eco      +0.4    0.0       +10.3  0         0      n/a       sign-off timing +8.9 / +9.9 ps (so-timing-4)
fix-2       place    -54.6   n/a       n/a    0         n/a    n/a       flow of 0e51c9a, scan outputs buffered
fix-2       route    -20.1   n/a       +4.6   0         0      n/a       after repairs on global routes
fix-2       eco      -1.7    n/a       +10.1  0         0      n/a       extracted; equivalence proved
fix-3       place    +9.3    0.0       n/a    0         n/a    33,361    flow of 42263ef, setup repair at placement
fix-3       cts      -34.8   -2.6      +8.0   n/a       n/a    35,101    after the tree and repair
fix-3       route    -9.6    -0.13     +7.0   0         0      35,387    after repairs on global routes
fix-3       eco      +1.2    0.0       +10.1  0         0      35,598    extracted, with coupling
fix-3       signoff  +9.7    0.0       +9.7   0         0      n/a       so-full-16: SIGNOFF PASS
ci18        place    -33.7   -0.79     n/a    0         n/a    33,497    RTL 5a4d7f6, outline fixed, CI run
ci18        cts      -117.1  -86.2     +1.1   n/a       n/a    35,365    key-table gate drove eight SRAM buffers
ci18        route    -182.1  -183.0    -73.8  0         n/a    35,365    stopped at global route (limit -150)
fix-4       cts      -33.6   -5.98     +8.0   n/a       n/a    35,253    flow of fd0ae4e, SRAM walk stops below gates
fix-4       route    -25.8   -1.28     +4.8   0         0      35,590    after repairs on global routes
fix-4       eco      +5.8    0.0       +10.1  0         0      35,809    extracted, with coupling
fix-4       signoff  +7.1    0.0       +5.8   0         0      n/a       so-slack18: slack and electrical pass
eco14       eco      +2.5    0.0       +14.5  0         0      35,861    fix-4 route, ECO hold margin 14 ps; not taken
ci20        eco      +5.8    0.0       +10.1  0         0      35,809    CI on a new machine; fix-4 again at each stage
so-rec20    signoff  +7.1    0.0       +5.8   0         0      n/a       make signoff --record on fix-4 rebuilt
late2       eco      +13.4   0.0       +12.5  0         0      35,826    fix-4 placement, port gates clocked late
late2       signoff  +11.3   0.0       +12.0  0         0      n/a       slack and electrical pass; not taken
late3       eco      -2.0    n/a       +13.6  0         n/a    n/a       1 of 141 port gates late, ECO hold 14 ps
late4       eco      -6.3    -0.04     +14.4  0         n/a    35,918    95 late gates; port skew +35.7 ps at SS
swap5       eco      +7.7    0.0       +9.9   0         n/a    35,829    141 SLVT port gates swapped after the tree
swap7       eco      -13.4   -2.16     +11.5  0         n/a    35,968    198 ICGx2 SLVT gates before the tree
swap8       eco      +12.5   0.0       +12.6  0         0      35,656    baf31d3, 376 SLVT port gates before the tree
swap8h      eco      +12.5   0.0       +16.1  0         0      35,740    swap8 routed, ECO hold 14 ps (fix-5)
swap8h      signoff  +19.3   0.0       +15.3  0         0      n/a       so-swap8h: slack and electrical pass
so-rel21    signoff  +7.1    0.0       +5.8   0         0      n/a       make signoff --release on fix-4: release 1.0
ci22        eco      +12.5   0.0       +16.1  0         0      35,740    CI at a92e083; fix-5 equal to swap8h
so-rec22    signoff  +19.3   0.0       +15.3  0         0      n/a       make signoff --record on fix-5 rebuilt
slew6       eco      +12.5   0.0       +14.6  0         0      35,744    fix-5 route, ECO slew limit 256 ps; trial
slew6       signoff  +19.3   0.0       +14.3  0         0      n/a       so-slew6: slack and electrical pass, slew 272.5
so-rel23    signoff  +19.3   0.0       +15.3  0         0      n/a       --release on fix-5: FAIL, rtl timed out in swap
lay1        place    -96.4   -15.5     n/a    0         n/a    33,685    mended RTL, fix-5's flow; repair taken back
lay1        eco      -30.7   -8.48     +9.8   0         0      35,911    host_cpl_ready gates and lanes miss
lay2        place    +1.7    0.0       n/a    0         n/a    33,713    repair settings hook (area per period 10)
lay2        eco      +4.3    0.0       +13.8  0         0      36,025    host_cpl_ready gates -45.8 after the tree
lay2        signoff  +2.2    0.0       +13.2  0         0      n/a       so-lay2: slack and electrical pass
lay5        place    +18.8   0.0       n/a    0         n/a    33,909    queue without host_cpl_ready, no output gates
lay5        eco      +15.7   0.0       +14.6  0         0      36,299    fix-6
lay5        signoff  +11.2   0.0       +9.9   0         0      n/a       so-lay5: slack and electrical pass, slew 297.2
so-rec25    signoff  +11.2   0.0       +9.9   0         0      n/a       make signoff --record on fix-6: PASS
so-rel26    signoff  +11.2   0.0       +9.9   0         0      n/a       --release on fix-6: PASS, release 2.0
lay7        place    +16.5   0.0       n/a    n/a       n/a    33,870    mask places reserved in dispatch
lay7        eco      +11.9   0.0       +14.0  n/a       0      36,292    fix-7
so-rec28    signoff  +13.4   0.0       +9.6   n/a       0      n/a       make signoff --record on fix-7: PASS
==========  =======  ======  ========  =====  ========  =====  ========  ==============================
