R33 CI time
===========

At release 2.0, CI took 23 minutes 29 seconds on a clean clone of commit
674636d. Its steps ran one after another, and the dates of their outputs
in that build show where the time went: the bench under the sign-off
command (``make bench``: the bench, coverage and mutants on 8 jobs) took
1,306 seconds, and the 18 other steps about 100 seconds together, most of
them the flow of both levels to placement with its checks.

The bench builds 13 models of the design and bench (the bench itself, six
for coverage and six for the mutants), and each build spends about 225
seconds compiling, mostly on one large generated file. With 8 jobs the
builds ran in two waves. The same bench on 15 jobs, on a checkout of commit
da503dc with nothing else running, took 838 seconds (user time 52 minutes),
with the same verdicts, the same coverage (99.2% of lines, 98.6% of
branches) and the same mutant score and survivor::

    PASS  bench        16 of 16 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 838 s

CI now runs the bench on 15 jobs beside the other steps, which follow one
another, and prints each step's log and time at the end (commit e939cf1).
R33 ran ``.ci/run`` alone, as root with an empty ``HOME``, on a clean clone
of commit 672621b on 15 cores. It passed all 19 steps in 12 minutes 34
seconds from start to end:

===========================  ==========  ==========
Step                         2.0         2.1 (R33)
===========================  ==========  ==========
Bench, coverage, mutants     1,306 s     751 s
Flow of both levels          about 85 s  100 s
Other 17 steps               about 20 s  19 s
Whole CI                     1,409 s     754 s
===========================  ==========  ==========

The other steps ran beside the bench, so the bench alone sets CI's time.
The flow now places with both corners, as the sign-off does, and its
placed DEFs of both levels equal those of runs R25 and R30. The summary
line of that CI printed 733 s, because each step's own start had
overwritten CI's start in the shell. Commit c92af4b mends the line and
changes nothing else.

CI on a clean clone of commit f189db1, which holds the mended line and the
release's documents, passed all 19 steps in 11 minutes 59 seconds from
start to end, and its summary line gave 717 s for ``make ci``.
