R08 Sign-off of the release commit
==================================

``make -k signoff`` on a fresh clone of the release commit 25b9900, with an
empty build folder, and then ``signoff run signoff/nukus_dpc.toml --release``
on the same build. The commits after R07 changed documents only, so this run
checks that the release commit rebuilds the same layout and figures.

::

    make -k signoff:  SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release:        SIGNOFF PASS nukus_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed, so every main figure lies within 2% of R07's in
``runs/signoff.csv``. Every own check passed and failed on its broken input,
as in R07, and the load check passed at SS and FF with the same figures
(agreement within 20.1 ps at SS and 16.9 ps at FF). At the release the
mutant survivors are 11 and 99, as the README lists.
