Runs
====

``runs.csv`` has one row for each run that decided something. Slack is at the SS corner with 5% OCV and 38 ps of
setup uncertainty, and hold is the worst of SS and FF. The cell area counts the level's own cells and SRAMs, and at
the top leaves out the slices. An empty field was not measured in that run. The top's placed WNS of -0.8376 ns is
the bound from ``reg_rst_n`` to ``csr_ack``, and its ``core_clk`` paths kept +5.3 ps (see its record). That bound is
gone since commit 99600d4.

The slice's clock tree and global route ran from the stage scripts of commit 7117aa9 before they were committed.
Their figures are in ``slice-route.rst`` with the detailed route and the final database. The top's placement on the
routed slice's views has no record of its own yet: its worst path is the crossbar grant from bank 0's arbiter to
slice 0, through the OR of the eight banks' grants along the band.

``signoff.csv`` is written by sign-off's ``--record`` runs, and ``scan-shift.rst``, ``flat-timing.rst`` and
``targets.rst`` record the project's own checks.

``invalidation-rules.rst`` records the bench runs that show the scope 3 and stale-walk faults on the old RTL and
their absence on the mended one.
