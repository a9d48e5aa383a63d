Scan order of the RTL at the top
================================

The top was stitched by location, with the top's flops in the hops between the slices' scan pins, so each slice's ``scan_in`` was driven from a top flop where the RTL drives it from the top's ``scan_in`` or from the slice to its west. Sign-off's equivalence and RTL comparison found those 66 pins different, and the ring reset bound through the slices' ``ring_rst_n`` matched no path at the top, where the slice is a timing view. Every run here was made at six threads on the routed slice of the release, from a build of commit d3b3ec8 as committed and from the commits of this record.

Cause
-----

The three attempts of ``top-closure-1`` each changed the chain order or the synthesized netlist on their own. The rejoined chains routed clean but missed setup on the new hops in the functional mode, because the slice's Liberty serves both modes and the kit's scan flop times its scan input whatever ``scan_en`` holds::

    u_result.u_t3.g_group[0].stored[8]$_DFF_P_/SI  1101.9 1179.3  -77.4 (VIOLATED)
    u_slice_0/scan_in[1] (lutx_slice)               832.1  898.5  -66.4 (VIOLATED)

Synthesis read the ring reset bound too, so moving it out of the top's constraints changed the netlist (22,673 cells without the bound against 22,688 with it, on the RTL of d3b3ec8).

Fix
---

- The stitching keeps the slices' scan pins on the nets of the RTL and cuts only the net from slice 3's scan output to the scan output's buffer. The top's flops of ``clk`` are cut by place into sixteen slabs of equal count, one a chain, each taken in columns of 1 um, and the ``ring_clk`` flops make chain 16. No flop is chosen by its module.
- The functional mode takes setup off the paths through the slices' ``scan_out`` pins and into their ``scan_in`` pins. Hold stays in both modes, and setup in the shift mode.
- Synthesis reads ``lutx_top.func_base.sdc``, the functional mode without these exceptions. The ring reset bound and the hop exceptions written for hierarchical pins are in ``lutx_top.flat.sdc``, which only flat timing reads.
- The top's equivalence proof keeps every scan input and the slices' scan pins in both designs, and its self-test plants a register that reads its own scan input.

Results
-------

The first build of the change, on the RTL of d3b3ec8, routed with no marker and ended its repair at +20.6 ps setup at SS and +12.1 ps hold at FF. The RTL was restructured meanwhile, and the second column below is commit 2143246 on that RTL, the first the baseline on its own RTL. Stitched by location, the restructured top had ended at +16.5 ps and +13.0 ps (``top-restructure-1``, commit 460573a).

=============================================== =================== ===================
Figure                                          d3b3ec8, by place   2143246, RTL order
=============================================== =================== ===================
top flops, chains on ``clk`` (own flops)        571 to 575          605 or 606
first-pass router markers                       28,146              40,893
markers after mending, route and repair stages  0 and 0             0 and 0
global route wire length                        1,192,600 um        1,172,994 um
setup at SS after repair (flow)                 +11.6 ps            +17.7 ps
hold at FF after repair (flow)                  +11.6 ps            +13.0 ps
setup in the shift mode at SS (flow)            +405.9 ps           +175.6 ps
worst ``scan_out`` setup in the functional mode +37.8 ps            +84.1 ps
sign-off ``equiv``, ``rtl``                     66 macro inputs     pass
sign-off ``exceptions``                         1 line unmatched    pass
=============================================== =================== ===================

The stitch stage reads -592.4 ps before any repair, on the unbuffered way from each slab back to the scan outputs. The repair after the clock tree takes it to -26.1 ps and the repair on global routes to +17.8 ps. The chain walk found all 9,877 stages in order after routing and after repair, and the scan shift check passed all 17 chains (38,332 flops, 2,462 cycles).

Sign-off, ``--only equiv,rtl,exceptions,timing``, with the three pending rows still in place::

    FAIL  equiv        6 of 7 items passed, 65 s
            fail pending/macros: nothing fails under the pending row lutx_top:equiv:macros: remove the row
    FAIL  exceptions   3 of 4 items passed, 1207 s
            fail pending/paths: nothing fails under the pending row lutx_top:exceptions:paths: remove the row
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/lutx_top.func.sdc:6, constraints/lutx_top.func.sdc:8
    PASS  slack        36 of 36 items passed, 427 s

With the rows taken out of ``signoff/pending`` the same run passed all ten checks, at +29.3 ps setup at SS and +12.8 ps hold at FF on sign-off's extraction::

    PASS  equiv        6 of 6 items passed, 98 s
    PASS  rtl          6 of 6 items passed, 108 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 1517 s
    SIGNOFF PARTIAL lutx_top (not signed off): 10 passed; not run: lock, design, bench, ...

The project's proof of those two false paths is ``top-equiv`` (Project checks, section Scan inputs in the functional mode). It passes in 8.2 s, both planted faults differ at ``rf_res_valid``, and the top of d3b3ec8 fails it at ``u_slice_0.scan_in[15]``.

Flat timing, with ``lutx_top.flat.sdc`` read in both modes, passed every class and port group: +10.3 ps setup at SS and +10.6 ps hold at FF, both inside the slices, and +19.9 ps and +13.0 ps on the top's own paths. None of the file's exceptions was reported as matching nothing, and the hops at the slices' scan pins are timed for setup in the shift mode only.

Synthesis ran twice in fresh folders, the second time with the hop exception at the slices' ``scan_in`` made to cover hold too and the flat ring reset bound at 2,000 ps. Both netlists hash to ``fbe63643...``, as does the build's own.

Not checked
-----------

- The whole sign-off was not run. DRC, LVS, power, drop, crossings and the levels check are open on this layout.
- The ``scan_out`` ports stay out of both equivalence proofs, because the RTL drives them from slice 3.
- The chain rules find a synchronizer's first stage by its name (``.stage1``).
