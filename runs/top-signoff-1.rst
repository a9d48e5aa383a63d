Sign-off of lutx_top
====================

The top of commit f46d5a1, with the slice of commit 6b53480, was built from a clean checkout at six threads and judged whole by ``signoff run signoff/lutx_top.toml --record``, after the slice's own whole run had passed on the same layout. This is the first whole run. The run took 53 minutes, most of it in DRC (52 minutes from start to its end, 17 of them in the deck). Its verdict was FAIL: 23 checks passed, and six failed.

=========== ========= ===============================================================================
Check       Result    Items or cause
=========== ========= ===============================================================================
structure   FAIL      ``rf_res_vmask[1:0]`` constant, ``sq_op_data[22:8]`` unread (first run only)
crossings   FAIL      no ``[[crossing]]`` entry for the top's ring and reset crossings (304 crossings)
equiv       FAIL      66 of 5,532 macro inputs differ from the synthesized netlist: the slices' ``scan_in``
rtl         FAIL      the same 66 inputs differ from the RTL
electrical  FAIL      slew at SS, 9 pins of one net over the 320 ps limit, worst 327.8 ps
exceptions  FAIL      the ring reset bound through ``u_slice_*/ring_rst_n`` matches no path
ir          FAIL      VDD 5.34% (37.4 mV) at register file 3, VSS 4.96%, against 2.0%
drc         PASS      no marker beyond a stock block's, 3,141 s
lvs         PASS
slack       PASS      setup +20.5 ps at SS, hold +11.4 ps at FF, on sign-off's extraction
levels      PASS      the slice's own run passed on the same GDS and RTL
goals       PASS      128 result bits per lane and cycle, 4,096 per cycle
=========== ========= ===============================================================================

The structure check stopped a first attempt at 94 s. The mask's two low bits are 1 on every beat and bits 22 to 8 of an operation are ignored, as the Interface of lutx_top specifies, so both are listed with their reasons, and the run was started again.

Causes and fixes
----------------

Crossings. The top's configuration had no crossing entries. The ring node's toggles and request and acknowledge loops are synchronizers, its held values are qualified by them, and the synchronized ring reset enters the top's ``clk`` synchronizers. Two entries are taken on their reason alone and printed as not verified: the ring reset into each slice, whose synchronizers the slice's own run verifies, and the raw reset pins, which the check sees reaching registers through the test-mode bypass of each reset synchronizer.

Scan inputs of the slices. Stitching by location puts the top's flops between the slices, so the slices' ``scan_in`` pins no longer have the RTL's drivers. A stitching that put every top flop after slice 3, so that each chain runs through the four slices as the RTL wires them, was built twice. With each band taken from west to east, and the denser M8 and M9 straps described below, the detailed route ended with 351 markers, 284 of them on the straps. With each band taken east to west and back, and the grid as before, it stalled between 250 and 350 markers on M2, M4 and M6. The same floorplan with the stitching by location had routed clean, and the top returned to it. The 66 pins stay an open item, and the project's own proof (``make top-equiv``) takes them off both sides with ``scan_en`` held low and proves the routed top equal to the RTL.

Slew. One net of the routed top has a slew 2% over the limit on sign-off's extraction and under it on the flow's. The repair stage now repairs slew and capacitance with a margin of 10%, but the flow still read the net under its limit and left the layout unchanged, so the miss stays open.

Exception. The top's bound on the ring reset through the slices' pins serves flat timing (``flat-timing-1``). At the top the slice is a timing view, the path ends at its pin, and the line matches no path. A constraint file that only flat timing reads served as well, but it changed the top's synthesized netlist, whose route then stalled, so the line stays in the top's constraints and the miss stays open.

Drop. Sign-off gives each register file 8.85 mW, its Liberty power of 7.35 mW plus the 1.5 mW of the locked limits, where the requirements count 1.5 mW for such a macro. The sixteen files draw 141.5 mW of the top's 418.5 mW, in a row of 8.36 by 28 um macros, and the drop peaked at them, with 2 to 3% in the rest of the strip and 1.4 to 1.6% at the slices' pins. M8 and M9 straps of 2 um on a pitch of 5.4 um in place of 10.8 um left 0.7 um between them, where the deck wants 1 um for wide metal, and the router could not clear the 270 spacing markers. The grid stays as it was and the drop stays open.

From the run's log::

    FAIL  ir           0 of 2 items passed, 1942 s
            fail drop/VDD: 5.3359 % (at most 2), 37.4 mV at u_issue.u_opq.g_ram[3].u_ram.u_macro (136.102, 249.36)
    PASS  drc          3 of 3 items passed, 3141 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL lutx_top (not signed off): 23 passed; failed: equiv, rtl, crossings, ir, electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Second run
----------

The layout that lands is the one of the first run. Its route is that of commit f46d5a1, and the repair stage of commit 51e9a41, with its slew margin and its mending of markers, wrote the same DEF bit for bit. A clean checkout of 51e9a41 rebuilt both levels in CI's test command to the same DEFs of the slice and the top (49 minutes, with every gate and proof passing). The second whole run, with the crossings listed and every open item in ``signoff/pending``, took 44 minutes and wrote the figures of ``lutx_top`` in ``runs/signoff.csv``.

============ ====== ======================================================================
Check        Result Items or cause
============ ====== ======================================================================
crossings    PASS   8 entries; two taken on their reason (the slices' ring reset, the raw reset pins)
equiv        OPEN   the 66 scan inputs of the slices
rtl          OPEN   the same 66 inputs
electrical   OPEN   slew at SS, 9 pins of one net, worst 327.8 ps against 320 ps
exceptions   OPEN   the ring reset bound through the slices' pins matches no path at the top
ir           OPEN   VDD 5.34%, VSS 4.96% against 2.0%
slack        PASS   setup +20.5 ps at SS, hold +11.4 ps at FF
drc, lvs     PASS
levels       PASS   the slice's run passed on the same GDS and RTL
============ ====== ======================================================================

From the run's log::

    OPEN  ir           0 of 2 items passed, 1200 s
    PASS  lvs          7 of 7 items passed, 1425 s
    SIGNOFF OPEN lutx_top (not signed off): 24 passed; open: equiv, rtl, ir, electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Unchecked
---------

The top's own checks on the same layout: the scan shift through all 17 chains of the routed top and slices passes, the four-state runs of both routed netlists pass, flat timing passes (``flat-timing-1``), the equivalence proof of the routed top passes with the slices' scan inputs taken off, and the SLVT share is 1.1%. The flat clock report fails its own band, with the top's registers 417.6 to 452.3 ps and the slices' 373.8 to 402.7 ps at SS, a spread of 78.5 ps against the band of 37 ps about the mean. The drop analysis rests on an assumed bump array (Implementation plan, section Floorplan).
