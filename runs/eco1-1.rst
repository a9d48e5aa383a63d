ECO 1 on the routed slice
=========================

The four overflow-queue SRAMs of the slice run on free clocks in release 1.2, and each is counted at 6.74 mW. ECO 1 gates them (plan, section ECO 1). The stage ``flow/lutx_slice/eco1.tcl`` reads the routed slice of release 1.2 as make rebuilt it in this session, with its extracted wires, and ends with the ECO's DEF, netlist and SPEF in ``build/eco1/lutx_slice``. The figures below come from that build at commit a5f0ab0 (the stage as committed) and from whole sign-off runs on it, made in the working build of the session and not from a clean checkout.

Four attempts decided the gates' test pins and enables:

- Each test pin on the nearest net of the ``scan_en`` tree. That tree is padded for hold, so its leaf nets arrive late, and the test pin of ``g_queue[3]`` missed setup by 13.2 ps against the gate's clock. Repair then buffered the tree and left 11 ends short.
- All four test pins on the port buffer's net of ``scan_en``, the earliest. The 150 um of new wire slowed that net's other loads, and 67 scan inputs missed by up to 0.9 ps; repair added 38 buffers.
- The same net through a ``BUFx4``. The test pin's slew was 203 ps, the gate's setup time there 100 ps, and the pin missed by 8.4 ps; repair added 230 buffers. The enable, on the macros' enable net with its 47 fF, reached the far gate with 270 ps of slew and missed by 1.2 ps.
- The test pins through a ``BUFx12f`` beside the port buffer's net, and the enables through a ``BUFx12f`` taken ahead of the buffer that drives the macros' enable net. Nothing missed, so repair did not run. This is the stage as committed.

The placement estimate put each macro's clock 12 to 24 ps earlier than the routed wires gave, so the stage makes the clock choice again with that difference. The second choice moved every leaf buffer's input one level up the tree and kept each macro within 2.4 ps of its release 1.2 arrival.

============================================== ===================== =====================
Figure (the stage's extraction)                release 1.2           ECO 1
============================================== ===================== =====================
``g_queue[0]`` clk arrival, late, SS / FF      208.0 / 130.0 ps      210.0 / 128.9 ps
``g_queue[1]`` clk arrival, late, SS / FF      162.3 / 101.6 ps      163.0 / 98.0 ps
``g_queue[2]`` clk arrival, late, SS / FF      235.5 / 143.1 ps      237.9 / 143.9 ps
``g_queue[3]`` clk arrival, late, SS / FF      164.8 / 106.2 ps      165.1 / 103.8 ps
macro clk slew, SS                             41.6 to 66.9 ps       32.3 to 40.2 ps
``rd_out`` through S3, setup SS / hold FF      +344.1 / +128.9 ps    +340.6 / +115.2 ps
macro inputs, setup SS / hold FF               +123.2 / +36.4 ps     +112.8 / +38.0 ps
macro ``ce_in``, setup SS / hold FF            +98.0 / +65.0 ps      see next row
gate enables and test pins, setup SS / hold FF none                  +25.2 / +77.0 ps
slice setup SS / hold FF                       +10.3 / +10.6 ps      +7.1 / +10.6 ps
router markers                                 0                     0
============================================== ===================== =====================

The gates are ``ICGx6p67DC`` at ``g_queue[0]`` and ``ICGx8DC`` at the other three, 1.3 to 4.0 um west of their pins. The leaf buffers of ``g_queue[0]`` and ``g_queue[1]`` became ``BUFx10`` in their own footprints. The worst gate pin is the test pin of ``g_queue[3]`` (+25.2 ps at SS), whose setup time is 98.6 ps at 167 ps of slew. The slice's worst setup path is still ``scan_en`` to ``u_ring.u_disabled_hits.ring_copy[0]/SE``, which loses 3.2 ps here (6.4 ps in sign-off) because the port buffer's net is routed again with the new buffer's pin.

Sign-off of ``lutx_slice-eco1`` on this layout (``signoff run``, whole, in the working build): ``frozen`` passed all five items (ports, pins, pin order, outline, placement) with 6 cells added (four gates, two buffers), 2 resized, none moved or removed, and 1,034 nets routed again. The router moved the wires of neighbours to clear the markers of the changed nets, which is more than the plan's "only the nets whose pins change", and is left as it is. Slack, electrical, clocks, power, ir, drc, lvs, equiv and rtl passed. Coverage failed only because that run started before the ECO's testbench patch existed, and record because ``runs/signoff.csv`` has no row for the configuration yet.

================================ =============== ===============
Power at the workload, sign-off  release 1.2     ECO 1
================================ =============== ===============
each queue macro, Liberty        3.74 mW         0.13 mW
each queue macro, added          3.0 mW          3.0 mW
each gate                        none            0.001 mW
slice                            56.05 mW        41.58 mW
drop on VDD, slice               0.575%          0.575%
drop on VSS, slice               0.584%          0.584%
================================ =============== ===============

The whole sign-off of ``lutx_top-eco1`` in the same working build, with the ECO slice's views and GDS and without a ``lutx_slice-eco1`` run under ``build/signoff``, passed 26 checks, among them slack (setup +24.2 ps at SS, hold +13.0 ps at FF, as in release 1.2), drc and lvs on the GDS with the ECO slices merged, and faults. It failed ``power``, ``ir``, ``levels`` and ``goals``, which need the slice's run, ``record``, which has no row yet, and ``frozen``, because its start was the layout file itself. The ECO top now reads a copy of the released DEF.

Unchecked here: the whole sign-off of ``lutx_top-eco1`` with a passing slice run, so the top's power with the ECO slices is not yet measured (about 247 mW by four slices of 41.58 mW), and ``make signoff`` from a clean checkout.
