Top restructure 1: operand-queue banks, split crossbar and gated register files
===============================================================================

Release 1.0 left the top open on its routing margin and its drop. Its routed top crossed the cut at x = 277.6 um (bank 8's pin edge) with 2,013 nets, five netlists that differed only in scan order or constraints stalled in detailed routing beside bank 7 (``top-closure-1``), and the trial router foretold 25,519 first-pass markers on it. With the locked macro figures, sign-off's drop analysis of that layout read 5.28% on VDD at ``g_ram[3]`` and 4.89% on VSS at ``g_ram[6]``, against 2.0%, because the sixteen register files drew their clock-pin energy in every cycle.

The RTL change (commit 2450d09) puts each bank's tail, head and bypass choice and its 64 bits of T1 beside its register file, splits the crossbar and T2 into a western and an eastern half with a table-write register each, and gates each file's write clock by its write enable and its read clock by its read enable. The placement (commit 09bf272) keeps each bank's part of T0, its tail and T1 in the rows below its file, the crossbar halves over their slices, and the files' clock gates in the first row below each file at four times the wrapper's drive. The bench passes on the new RTL (14 of 14 runs, ``signoff run --only bench``).

Placement
---------

Every figure is from a full-size run at four or six threads. Placement slack is with ideal clocks. The cut figures come from ``make top-cuts`` (``scripts/strip_cuts.py`` on the placed DEF and a trial global route's guides), at bank 8's pin edge and at the die centre, with the share of the tracks that the grid, the macros and pin access leave.

=================================== ============ ============ ==============
Placed top                          Release 1.0  Restructured Table-write
                                                 (09bf272)    register over
                                                              its slices
=================================== ============ ============ ==============
setup, ideal clocks                 n/a          -18.9 ps     n/a
trial global route, crowded gcells  n/a          0            0
nets across x = 277.56 um           2,011        1,793        1,971
M2, M4, M6 share at 277.56          114, 75, 81% 95, 69, 71%  113, 76, 77%
all layers at 277.56                86%          75%          84%
nets across the die centre          1,545        1,361        1,347
all layers at the die centre        44%          41%          41%
cuts over 70% on some layer         12 of 93     26 of 93     n/a
=================================== ============ ============ ==============

The release's figures are from its layout rebuilt at commit d3b3ec8. The release's excess lay on every layer at bank 8 and bank 7. The restructured top takes the queue's read data and the bypass out of the cuts, and what crosses bank 8's pin edge is mostly T1 bits on their way to the far crossbar half (856), the table-write bits to slice 2's pins, which lie west of that edge (257), and the bank's own short wires to its pins (operand 226, queue control 152). Over 70% it stays on M2 at most bank edges, where the banks block M2 and M4 for 28 um and the cells' pin access takes a share of M2, and at bank 8's west edge on M6 and in all. Keeping the eastern table-write register over the boundary of slices 2 and 3 (DR-22) made it worse, because the bits still run to slice 2's pins west of bank 8 and the crossbar was pushed east: commit 460573a returned the registers to their halves' regions.

The T1 to T2 hop, the new long path, had +53.6 ps at placement with ideal clocks, from bank 3 to slice 3's index register::

    u_issue.u_opq.g_bank[3].u_bank.u_issue.g_group[0].stored[15]/QN  75.07   75.07 v
    _32993_/Y (INVx2_ASAP7_75t_R)                                    70.37  145.44 ^
    rebuffer50449/Y (INVx1_ASAP7_75t_R)                             110.68  256.12 v
    rebuffer50448/Y (INVx1_ASAP7_75t_R)                             103.67  359.79 ^
    rebuffer52724/Y (INVx1_ASAP7_75t_R)                              68.10  427.89 v
    _33345_/Y (OAI22x1_ASAP7_75t_R)                                  67.88  495.77 ^
    load_slew48867/Y (BUFx4_ASAP7_75t_R)                             93.04  588.81 ^
    g_half[1].u_unpack.u_index.g_group[1].stored[15]/D               28.55  617.36 ^
    data required 670.95, slack 53.59 (MET)

Routing
-------

On the database after the clock tree, the trial router foretold 4,604 first-pass markers for the restructured top (0.7 a net where they lie, 5% of the die over 100%), against 25,519 for the landed release, 18% of it. Both stitchings routed with no marker:

=================================== ================== ==================
Restructured top                    Run 1 (09bf272)    Run 2 (460573a)
=================================== ================== ==================
file clock gates on the tree at     0.4 of latency     0.7 of latency
first-pass markers                  17,687             17,478
router passes to none               10                 18
markers after mending               0                  0
setup at SS after repair            +9.5 ps            n/a
hold at FF after repair             +13.3 ps           n/a
=================================== ================== ==================

Detailed routing took about seven minutes. The release's last routes had not closed in over an hour.

Power and drop
--------------

Sign-off's power and drop checks at the top, on the release layout (``--only power,ir``, rebuilt at d3b3ec8) and on the restructured top (whole run of 09bf272). The slices add 56.05 mW each, from the slice's own run. The register files' Liberty power is their clock-pin energy, and the check adds the locked 1.5 mW to each.

======================== ======================= =========================
Sign-off figure          Release layout          Restructured top
======================== ======================= =========================
register files, Liberty  117.5 mW (7.35 each)    2.1 mW (0.13 each)
register files, locked   24.0 mW                 24.0 mW
standard cells and gates 52.7 mW                 55.8 mW
top total with slices    418.5 mW                306.0 mW
drop on VDD              5.28% at ``g_ram[3]``   1.54% at ``u_slice_2``'s pins
drop on VSS              4.89% at ``g_ram[6]``   1.47% at ``u_slice_1``'s pins
======================== ======================= =========================

With the files gated, the workload, which never queues, clocks each file only when it writes, and the drop peaks at the slices' supply pins instead.

Sign-off
--------

The whole sign-off of the restructured top (commit 09bf272, stitching by location) passed every check but five. The slices' scan inputs (``equiv``, ``rtl``) and the ring-reset bound (``exceptions``) stayed open under their pending rows, the levels check saw the slice's run of that hour fail on a bench edit made during it, and the record check saw the figures of release 1.0. Setup, hold, slew, crossings, LVS, DRC (70 minutes), routing, power and drop passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4220 s
    FAIL  levels       lutx_slice: build/signoff/lutx_slice/report.json says FAIL
    FAIL  record       power_mw: 306.04, recorded as 418.55

Not checked
-----------

The T1 to T2 nets were not kept off M2. In the release layout (commit ab0d955) their 4,432 nets, T1's outputs and the repeaters up to the crossbar, have 187,758 um of wire: 22.5% on M2, 12.4% on M3, 33.7% on M4, 7.4% on M5, 22.1% on M6 and 2.0% on M7. The layout tool takes no layer range for single nets, and a cap on M2 over the strip was not tried, because M4 and M6 are near 70% at the bank edges. (Correction: the layout tool does take a layer range for single nets; ``top-layers-1`` records the hop routed with one.)


The cut table's M2 pin-access share is an estimate of the script, not a router figure, and the chains' hops are not counted at placement.
