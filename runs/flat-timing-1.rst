Flat timing of both levels
==========================

``make flat-timing`` times the routed top with the routed slice's netlist in each of its four instances, each with the flow's parasitics, one session a mode and corner, and sets every slice port group beside its budget and its slack in the slice alone (Project checks, section Flat timing).

First run
---------

The first run, on earlier layouts of the top and the slice (the top of the routing record's kept run), failed. Paths inside the slices and inside the top timed as they did alone, but the ring reset into the slices missed setup at SS by 10.3 ps on one endpoint in the functional mode and by 165.2 ps on 44 endpoints in the shift mode, in ``u_slice_2`` and ``u_slice_3``.

The paths start at the top's ring reset synchronizer (``u_ring_reset.u_sync.stage2``) and run through ``ring_rst_n`` into ``clk`` registers of the far slices: in the functional mode to the first stage of a slice's ring reset synchronizer, and in the shift mode, where ``test_mode`` passes the reset straight on, to the clk copies of the lane masks. The slice bounds that path by its port budget plus one ``clk`` period, 4,740 ps from the ring clock edge (Budgets of lutx_slice, section Crossings). Flat, the top's bound of one ``clk`` period on every path from ``ring_clk`` to ``clk`` took it over, so the port group passed alone and failed flat.

The top's constraints now carry the slice's bound on paths through each slice's ``ring_rst_n``. At the top the slice is a timing view and the path ends at its pin, so sign-off's exception check finds that the line matches no path there, which stands as an open item. A constraint file read by flat timing alone served as well, but it changed the synthesized netlist of the top, whose detailed route then stalled, and the top returned to the constraints that routed clean (``top-signoff-1``).

Results
-------

The top of commit f46d5a1 and the slice of commit 6b53480, built from a clean checkout, pass in both modes at SS and FF, with the bound in the top's constraints. All 56 port-group rows that are timed flat pass, and no group passes alone and fails flat. The four rows of ``scan_en`` in the shift mode are not timed flat, because the top holds it by case analysis. Worst slack in ps by class of path, with the endpoints that miss in brackets::

    mode   corner check       u_slice_0      u_slice_1      u_slice_2      u_slice_3            top       crossing            all
    func   SS     setup        10.3 (0)       10.3 (0)       10.3 (0)       10.3 (0)       13.4 (0)       46.0 (0)       10.3 (0)
    func   SS     hold         31.8 (0)       31.8 (0)       31.8 (0)       31.8 (0)       27.3 (0)       48.3 (0)       27.3 (0)
    func   FF     hold         10.6 (0)       10.6 (0)       10.6 (0)       10.6 (0)       11.6 (0)       25.0 (0)       10.6 (0)
    shift  SS     setup       173.5 (0)      173.5 (0)      173.5 (0)      173.5 (0)      405.9 (0)     3511.1 (0)      173.5 (0)
    shift  SS     hold         31.8 (0)       31.8 (0)       31.8 (0)       31.8 (0)       27.3 (0)       48.3 (0)       27.3 (0)
    shift  FF     hold         10.6 (0)       10.6 (0)       10.6 (0)       10.6 (0)       11.6 (0)       25.0 (0)       10.6 (0)

Paths inside each slice time exactly as in the slice alone. The nearest and the farthest instances bound the port groups of review finding DR-9, which gives the index and table-write inputs their minimum from the nearest slice and their maximum from the farthest. Flat, the worst hold at FF on those inputs is 66.9 ps (``u_slice_2``) against 22.3 ps in the slice alone, and on the result outputs 25.0 ps (``u_slice_3``) against 30.2 ps. From the port table, in the functional mode (budget, slack alone, flat slack in ps)::

                                                                budget (ps)        slice alone (ps)                  flat (ps)
    func   u_slice_0  ix_*, tw_*, rs_grant               inp   776      40     350     45.6     23.7     22.3       52.2    245.9    118.3  pass
    func   u_slice_0  rs_valid, rs_data*                 out  1025     -12     200     45.5     87.2     30.2      228.7     55.9     27.4  pass
    func   u_slice_1  ix_*, tw_*, rs_grant               inp   776      40     350     45.6     23.7     22.3       71.9    175.9     79.8  pass
    func   u_slice_1  rs_valid, rs_data*                 out  1025     -12     200     45.5     87.2     30.2      253.5     85.2     36.0  pass
    func   u_slice_2  ix_*, tw_*, rs_grant               inp   776      40     350     45.6     23.7     22.3       95.5    146.2     66.9  pass
    func   u_slice_2  rs_valid, rs_data*                 out  1025     -12     200     45.5     87.2     30.2      265.9     61.2     26.7  pass
    func   u_slice_3  ix_*, tw_*, rs_grant               inp   776      40     350     45.6     23.7     22.3       46.0    232.7    106.8  pass
    func   u_slice_3  rs_valid, rs_data*                 out  1025     -12     200     45.5     87.2     30.2      249.9     49.6     25.0  pass

The sessions took 40 to 48 s and 1.9 GB each flat, and 7 to 11 s alone. The slice's parasitics are the flow's (``route.spef``), which read setup in the slice 2 ps worse than sign-off's extraction.
