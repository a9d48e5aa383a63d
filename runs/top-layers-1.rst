Layers of the T1 to T2 hop and the strip's routing capacities
=============================================================

Release 1.1 left two rules of the plan unmet (``release-2``): the T1 to T2 hop had 22.5% of its routed wire on M2, where the plan asks for M4 and M6, and 23 of the strip's 93 cuts carried more than 70% of the tracks left on some layer. The release record gave as the hop's cause that the layout tool takes no layer range for single nets. That was wrong: the layout tool has one (``tools/README.rst``, procedure ``route_nets_on_layers``), and the flow had not used it. The same reading found four more of the layout tool's own commands and options in the top's flow scripts, which now stand behind procedures in ``tools/layout.tcl``.

Every run here was made at six threads (trial routes at four) on the routed slice of release 1.1, whose build was copied unchanged, so that the slice and its views are those of the release. The top's placement is that of the release: after the flow's change the top was rebuilt from its floorplan, and the floorplan, scan, placement, stitching and clock-tree DEFs came out bit for bit equal to the release's.

Cause
-----

On the release placement, the trial router put 23.4% of the hop's guide wire on M2. The router sees M2 in the row of register files as free beside the grid's rails, while the cells' own shapes and the V1 access to their M1 pins take about 45% of the M2 tracks that the macros and the grid leave there (the cut table's ``cells`` and ``access`` columns: 429 of 959 tracks at bank 7's east edge). M2 was over 70% at 20 of the 23 cuts for that reason. At the four cuts through banks 7 and 8, the wires that cross outnumber 70% of all three layers' tracks together, so no choice of layers can meet the rule there.

Trial routes of the release placement
-------------------------------------

Each trial is the trial global route of ``make top-cuts`` on the release's placed database, with the settings below, and the cut table of ``scripts/strip_cuts.py`` on its guides. The hop's share is of its guide wire, which counts pin access on M1 and short vertical jogs.

===== ================================================================== ============= ==================== ============================
Trial Settings                                                           Cuts over 70% Hop guide wire on M2 Edges over adjusted capacity
===== ================================================================== ============= ==================== ============================
a     as released                                                        23 of 93      23.4%                n/a
b     hop nets on M4 to M7                                               14 of 93      5.9%                 n/a
c     b, and M2 capacity cut by 45% over the row of register files       11 of 93      2.8%                 46
d     c, and 30% of M4 and M6 held back                                  12 of 93      2.6%                 9,123
e     b, M2 cut by 63% there (70% of the cut table's supply), M4, M6 30% 6 of 93       2.3%                 25,486
f     c, and 20% of M4 held back                                         6 of 93       2.4%                 252
===== ================================================================== ============= ==================== ============================

In trial c the router moved the row's M2 wires to M4 rather than M6, since it tries the lower layer first: M4 reached 71 to 77% at the banks' edges while M6 held 52 to 62%. Trial f holds back a fifth of M4 and balances the two. Trials e and f leave the same six cuts over, but e sets every layer to the rule's limit and leaves 25,486 gcell edges over their adjusted capacity, against 252 for f. Trial f is what the flow now does (``flow/lutx_top/route_settings.tcl``), in the placement's trial route, the route of ``make top-cuts``, the route stage and the repair stage.

T2 registers over the slices' pins
----------------------------------

The cuts left over lie at banks 7 and 8. At bank 7's east edge 177 index and 198 table-write nets crossed, because the western half's index and table-write registers had gathered in the centre gap, east of bank 7, while their slices' pins lie west of it. Four placements tried to keep those registers over their pins, each a fresh placement from the release's scan database with the routing of trial f:

===== ===================================================================== ============= ======================= ====================
Trial Regions                                                               Cuts over 70% Trial route, crowded    Placement setup
===== ===================================================================== ============= ======================= ====================
p1    each slice's index registers over its index pins, each half's         19 of 93      3,778 gcells            +38.1 ps
      table-write registers between its two slices' table-write pins
p2    p1 without the eastern half's table-write registers                   8 of 93       892 gcells              +39.3 ps
p3    p2 without slice 2's index registers                                  11 of 93      1,254 gcells            +39.5 ps
p4    p3 without slice 3's index registers                                  11 of 93      12 gcells               +34.5 ps
===== ===================================================================== ============= ======================= ====================

Bank 7's east edge came down from 74% to 66 or 67% in all of them, with 1 index net and 26 or 27 table-write nets left across it. The eastern side got worse each time. The eastern table-write register reads operand bits 511 to 0, which come from the western banks through the centre, so moving it east lengthened 512 T1 wires across banks 8 to 11 (p1: 1,121 crossbar nets at bank 8's west edge against 815). Slice 2's index pins straddle bank 8's west edge, so keeping its index registers over them carried their T1 inputs across that edge instead of one index wire a bit (p2: 891 crossbar nets). With only the western half's registers held (p4), the table-write register beside banks 0 to 2 put 1,605 nets across slice 1's west edge (M6 at 73 to 84%), and bank 8's west edge still carried 1,767 nets, 75% in all. None of the four placements was kept.

An estimate of what must cross bank 8's west edge, with the crossbar over its slices: about 360 wires of the bank's own pins, most of the 512 western T1 bits bound for the eastern half and of the 480 eastern T1 bits bound for the western half, and about 220 table-write nets from slice 2's pins west of the edge to slice 3's east of it. That is up to about 1,570 nets, 68% of the 2,325 tracks left, before any wire of the control, the results or the scan chains. A margin under 70% there needs a change of the RTL or of the frozen pins, such as a table-write register for each slice.

Routed top
----------

The flow of commit fabb054 was run on the release placement from the floorplan on, in 29 minutes.

=============================================== =================== ===================
Figure                                          release 1.1         fabb054
=============================================== =================== ===================
hop nets (T1 outputs and their repeaters)       4,432               4,244
hop wire, routed                                187,758 um          212,783 um
hop wire on M2                                  22.5%               0.2%
hop wire on M4 and M6                           33.7% and 22.1%     38.4% and 30.9%
cuts over 70% on the placed top (trial route)   23 of 93            6 of 93
first-pass router markers, route stage          40,893              61,759
router passes to no marker, route stage         12                  6
markers after mending, route and repair stages  0 and 0             0 and 0
routed wire                                     1,029,421 um        1,075,990 um
setup at SS, route stage (flow's extraction)    +17.8 ps            +3.0 ps
setup at SS after repair (flow)                 +17.7 ps            +10.1 ps
hold at FF after repair (flow)                  +13.0 ps            +13.2 ps
utilization after repair                        76.4%               76.4%
=============================================== =================== ===================

The hop figures are from ``make top-hop-layers`` on each routed DEF. The six cuts left over, on the placed top with the flow's routing:

=========== ============ ======== ======== ======== =======
x (um)      cut          M2       M4       M6       all
=========== ============ ======== ======== ======== =======
191.214     bank 7 west  64%      73%      64%      67%
195.394     bank 7 mid   74%      65%      79%      72%
199.574     bank 7 east  71%      73%      79%      74%
277.560     bank 8 west  70.0%    70.0%    78%      73%
280.000                  68%      69%      74%      71%
281.740     bank 8 mid   64%      67%      71%      68%
=========== ============ ======== ======== ======== =======

The placement's trial route now reports 251 crowded gcells, which are gcell edges over the capacity that the settings leave, all with free tracks; with the release's settings it reported none.

Verdict
-------

The hop keeps to M4 to M7 (0.2% of its wire on M2, in pin access). The 70% rule at the strip's cuts is still missed at six cuts through banks 7 and 8, at worst 74% in all and 79% on M6 at bank 7's east edge. This is the third well-founded attempt at that rule, after the queue's restructure (``top-restructure-1``) and the table-write registers over their slices' boundary (DR-22), so the rule stays open with these figures and the floor above as its cause. The routed top was then signed off in the release run of ``release-3``.
