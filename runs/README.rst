Runs
====

Each row is one run of the flow at full size. Slack is at SS with OCV and uncertainty. Placement rows are before the clock tree, so their hold is by ideal clocks; routed rows give hold at FF. Overflow is that of a trial global route on the placed database, and area is that of all cells, taps and macros. The records explain the runs that decided something.

============================= ============= =========== ======== ========= ========== ======= ==========
Run                           Stage reached WNS (ps)    TNS (ps) Hold (ps) Overflow   DRC     Area (um2)
============================= ============= =========== ======== ========= ========== ======= ==========
`slice-synth-1`_              synthesis     +3 estimate 0        not timed not routed not run 11,146
`slice-place-1`_, pins spread placement     +44.3       0        +31.6     78 edges   not run 12,728
`slice-place-1`_, 125.28 wide placement     +43.1       0        +34.6     0          not run 12,687
`slice-place-1`_, pins west   placement     +32.4       0        +31.4     0          not run 12,728
`top_synth_1`_                synthesis     -102 est.   n/a      not timed not routed not run 92,446
`top_place_1`_, kept          placement     +56.2       0        +22.7     5012 edges not run 93,900
`top_place_1`_, budget view   placement     -236.4      -15,335  +22.7     4563 edges not run 93,900
`slice-cts-1`_, first tree    clock tree    -2.9        -5.5     +7.0 FF   not routed not run 13,532
`slice-cts-1`_, kept          clock tree    +9.8        0        +10.0 FF  not routed not run 12,852
`slice-route-1`_, func only   route         +20.1       0        +9.8 FF   0          0       13,078
`slice-route-1`_, M2 floor    route         +10.3       0        +10.6 FF  0          0       13,058
`slice-signoff-1`_, M2 floor  sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`slice-route-1`_, e4229c3     route         +12.9       0        +11.5 FF  0          0       13,058
`slice-signoff-1`_, e4229c3   sign-off      +11.4 ext.  0        +11.4 FF  0          1       13,058
top, 8f24810                  placement     +65.3       0        +23.6     not routed not run 93,900
top, 8f24810                  route         +35.5       0        +7.5 FF   0          0       95,046
`top_route_1`_, stand-in      placement     +61.5       0        +22.0     0          not run 93,900
`top_route_1`_, T3 rebuffered global route  +0.8 tree   0        +9.9 FF   651 edges  not run 96,408
`top_route_1`_, noise cures   global route  +8.7 tree   0        +9.9 FF   134 edges  not run 96,842
`top_route_1`_, kept          route         +14.6 ext.  0        +4.9 FF   0          0       95,043
`slice-signoff-2`_, 6b53480   sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`top-eco-1`_, f46d5a1 routed  route         -6.0 ext.   -7.6     +4.7 FF   0          0       95,046
`top-eco-1`_, f46d5a1         repair        +11.7 ext.  0        +11.6 FF  0          0       95,171
`top-signoff-1`_, f46d5a1     sign-off      +20.5 ext.  0        +11.4 FF  0          0       95,171
`top-signoff-1`_, late chains route         stalled     n/a      n/a       0          351     n/a
`top-signoff-1`_, bands back  route         stopped     n/a      n/a       0          250-350 n/a
`top-closure-1`_, flat SDC    route         stopped     n/a      n/a       0          26      n/a
`top-closure-1`_, all         route         stalled     n/a      n/a       0          482     n/a
`top-closure-1`_, located     route         stalled     n/a      n/a       0          70      n/a
`top-closure-1`_, rejoined    repair        -77.4 ext.  -1,232   +11.6 FF  0          0       n/a
`top-closure-1`_, ce96637     repair        +11.6 ext.  0        +11.6 FF  0          0       95,171
`release-1`_, slice ce96637   sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`release-1`_, top ce96637     sign-off      +19.6 ext.  0        +11.4 FF  0          0       95,171
`top-restructure-1`_, 09bf272 placement     -18.9       -72.3    +28.4     0 gcells   not run 94,294
`top-restructure-1`_, 09bf272 route         +9.5        0        +13.3 FF  0          0       95,797
`top-restructure-1`_, 09bf272 sign-off      +13.6 ext.  0        +12.9 FF  0          0       95,797
`top-restructure-1`_, cc70653 placement     n/a         n/a      n/a       0 gcells   not run 94,294
`top-restructure-1`_, 460573a route         +16.5       0        +13.0 FF  0          0       95,421
`top-scan-2`_, d3b3ec8        repair        +11.6 ext.  0        +11.6 FF  0          0       95,171
`top-scan-2`_, first RTL      repair        +20.6 ext.  0        +12.1 FF  0          0       n/a
`top-scan-2`_, 2143246        repair        +17.7 ext.  0        +13.0 FF  0          0       95,630
`release-2`_, ab0d955 slice   sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`release-2`_, ab0d955 top     placement     +35.1       0        +26.5     0 gcells   not run 94,294
`release-2`_, ab0d955 top     route         +17.7       0        +13.0 FF  0          0       95,672
`release-2`_, ab0d955 top     sign-off      +29.3 ext.  0        +12.8 FF  0          0       95,672
`top-layers-1`_, trial a..f   global route  n/a         n/a      n/a       see record not run 94,294
`top-layers-1`_, p1..p4       placement     +34.5..39.5 0        +21.0     12-3,778   not run n/a
`top-layers-1`_, fabb054      route         +10.1       0        +13.2 FF  0          0       95,625
`release-3`_, dc3cbfd slice   sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`release-3`_, dc3cbfd top     sign-off      +24.2 ext.  0        +13.0 FF  0          0       95,625
`eco1-1`_, stage, a5f0ab0     ECO route     +7.1 ext.   0        +10.6 FF  0          0       13,058
`eco1-1`_, slice sign-off     sign-off      +4.1 ext.   0        +10.5 FF  0          0       13,058
`eco2-1`_, stage, 43bedbc     ECO route     +10.1 ext.  0        +13.2 FF  0          0       95,625
`release-4`_, slice-eco2      sign-off      +4.1 ext.   0        +10.5 FF  0          0       13,058
`release-4`_, top-eco2        sign-off      +24.2 ext.  0        +13.0 FF  0          0       95,625
`release-5`_, slice          sign-off      +10.5 ext.  0        +10.5 FF  0          0       13,058
`release-5`_, slice-eco2     sign-off      +4.1 ext.   0        +10.5 FF  0          0       13,058
`release-5`_, top            sign-off      +24.2 ext.  0        +13.0 FF  0          0       95,625
`release-5`_, top-eco2       sign-off      +24.2 ext.  0        +13.0 FF  0          0       95,625
============================= ============= =========== ======== ========= ========== ======= ==========

The ``top-layers-1`` rows are trial global routes of the release 1.1 placement with six routing settings (their cut shares are in the record), four fresh placements with the T2 registers held over their slices' pins (setup by ideal clocks, overflow as the crowded gcells of the trial route with the new settings), and the top of commit fabb054 routed on the release placement, timed by the flow at SS on extracted wires after the repair stage; its area is the layout tool's design area, which reads 95,630 um2 for the top of release 1.1. The ``release-3`` rows are the whole sign-off runs of release 1.2, on sign-off's extraction. The ``eco1-1`` rows are the ECO stage on the routed slice, timed by the stage's extraction, and the whole sign-off of ``lutx_slice-eco1`` on it in the session's working build. The ``release-4`` rows are the whole sign-off runs of release 1.3, on sign-off's extraction (the top's run failed four checks that read the slice's report, see the record). The ``release-5`` rows are the single release run of release 1.3 from a clean checkout of 8e89f67, all four configurations with SIGNOFF PASS, on sign-off's extraction. The ``eco2-1`` row is the ECO stage on the routed top, timed by the stage's extraction with the slices of ECO 1; its area is that of release 1.2 plus the 10 new cells.

The ``top-scan-2`` rows are the top of commit d3b3ec8 as committed, the top stitched in the scan order of the RTL on the RTL of d3b3ec8, and the same stitching at commit 2143246 on the restructured RTL, each timed by the flow at SS on extracted wires after the repair stage.

The ``top-closure-1`` rows are the top's routes of this closure on the slice of 6b53480: a new synthesized netlist with the ring reset bound in a flat-only file (stopped after 19 iterations of the router), the same with every change that the trials favoured (flops after slice 3 in slabs), the same with the stitching by location, the landed route with its chains rejoined in the repair stage, and the landed route with the repair stage of commit ce96637. Their slack is the flow's, at SS on extracted wires. The ``release-1`` rows are the whole sign-off runs of release 1.0, on sign-off's extraction.

The rows of 6b53480 and f46d5a1 come from one clean checkout built at six threads: the slice at 6b53480, the top at f46d5a1 on that slice's views. The top's routed row is timed by the flow's own extraction before the repair stage, and the sign-off rows on sign-off's extraction at the top level, with each slice as its timing view. The two rows below them (late chains, bands back) are the stitchings that put every top flop after slice 3. Neither was repaired, and the first also had the denser M8 and M9 straps. Flat timing across both levels on the f46d5a1 top is in `flat-timing-1`_.

The slice rows from e4229c3 come from that commit's flow run from a clean checkout at six threads, which reproduced the DEF of the sign-off run bit for bit. Their hold is at FF; the sign-off row is timed on extracted parasitics and counts KLayout DRC markers beyond a stock block's. The two rows of 8f24810 are the top placed and routed from a clean checkout of that commit with the routed slice's views, the routed slack by the flow's own extraction; the top's whole sign-off has not run. The ``top_route_1`` rows below it were run on copies of the slice's views; the two that stopped at global routing give the slack after the clock tree and the overflow of the route that failed, and the kept run gives the slack on extracted wires.

.. _top-restructure-1: top-restructure-1.rst
.. _slice-synth-1: slice-synth-1.rst
.. _slice-place-1: slice-place-1.rst
.. _top_synth_1: top_synth_1.rst
.. _top_place_1: top_place_1.rst
.. _slice-route-1: slice-route-1.rst
.. _slice-signoff-1: slice-signoff-1.rst
.. _top_route_1: top_route_1.rst
.. _slice-cts-1: slice-cts-1.rst
.. _slice-signoff-2: slice-signoff-2.rst
.. _top-eco-1: top-eco-1.rst
.. _top-signoff-1: top-signoff-1.rst
.. _flat-timing-1: flat-timing-1.rst
.. _top-closure-1: top-closure-1.rst
.. _release-1: release-1.rst
.. _release-2: release-2.rst
.. _top-scan-2: top-scan-2.rst
.. _top-layers-1: top-layers-1.rst
.. _release-3: release-3.rst
.. _eco1-1: eco1-1.rst
.. _eco2-1: eco2-1.rst
.. _release-4: release-4.rst
.. _release-5: release-5.rst
