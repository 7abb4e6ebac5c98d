R28 Sign-off record of the compact derivative
=============================================

The sign-off record of version 2.0: ``make LEVEL=nukus_dpc_compact
signoff-run SIGNOFF_FLAGS=--record`` on the development build of run R26,
whose layout the commit 5539127 rebuilds unchanged (the final DEF of this run
is R26's, byte for byte). It wrote the derivative's 17 figures to
``runs/signoff.csv``, beside 1.3's, and passed every other check::

    SIGNOFF PASS nukus_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=16157 core_area_um2=15067 cell_area_um2=4631.6 wire_length_um=2.4271e+05 power_mw=32.816 period_ns=0.8 setup_slack_ns=0.040464 hold_slack_ns=0.004444 ...

The layout is R26's, built from ``make place`` up, which ``make signoff``
does not reproduce (run record R27); run R30 wrote the record again on the
release layout. The static IR drop is R26's, 1.238% on VDD and 1.435% on VSS. The mutants,
drawn again, were all caught by the whole set of benches, and by the
design's own bench alone 93.3% of all and 95.0% of the control mutants, the
survivor being 99 as in 1.3.

CI ran on a clean clone of commit 5539127 beside this run (``.ci/run`` with
an empty environment and no HOME): 19 steps passed and none failed in
24 minutes, among them both levels' flow to placement, placed equivalence,
floorplan checks with their broken cases, early sign-off and the pin check,
side by side from one synthesis.
