Runs
====

Each row is one run of the flow at full size. Slack is at SS with OCV and uncertainty, before the clock tree, so hold is by ideal clocks. Overflow is that of a trial global route on the placed database, and area is that of all cells, taps and macros. The records explain the runs that decided something.

============================= ============= =========== ======== ========= ========== ======= ==========
Run                           Stage reached WNS (ps)    TNS (ps) Hold (ps) Overflow   DRC     Area (um2)
============================= ============= =========== ======== ========= ========== ======= ==========
`slice-synth-1`_              synthesis     +3 estimate 0        not timed not routed not run 11,146
`slice-place-1`_, pins spread placement     +44.3       0        +31.6     78 edges   not run 12,728
`slice-place-1`_, 125.28 wide placement     +43.1       0        +34.6     0          not run 12,687
`slice-place-1`_, pins west   placement     +32.4       0        +31.4     0          not run 12,728
============================= ============= =========== ======== ========= ========== ======= ==========

No run has reached detailed routing, so none has a DRC count yet.

.. _slice-synth-1: slice-synth-1.rst
.. _slice-place-1: slice-place-1.rst
