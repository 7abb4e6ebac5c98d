R13 The open equivalence item of 1.1 with longer time-outs
==========================================================

What the question was
---------------------

Runs R09 to R12 left the same 102 product registers of 1.1 undecided in the
sign-off's ``equiv`` check. The pending list put that down to the conflict
limit of the check's SAT pass. The check's own folder says otherwise. Its
last solver run is the command kept in ``abc.log.cmd``, ``yosys-abc`` with
``&fraig -x -C 50000; &sat -a -z -C 50000`` (50,000 conflicts), and a tool's
time-out is one that the configuration's ``patience`` multiplies (``signoff
help``). In every run of the check since R10 the list of open points
(``points.txt``) was written exactly 600 s after that run's log was opened:
07:32:19 to 07:42:19 in R10's release run, 09:15:44 to 09:25:44 and 09:38:27
to 09:48:27 in the two runs of R11, 16:03:10 to 16:13:10 in R12. The log
stayed empty each time. So that solver run
was stopped at a time-out of ten minutes, not at its conflict limit, and the
points were left open by time.

What was run
------------

``signoff run build/try/sat_patience.toml --only equiv --out build/try/out_patience``,
where the configuration is a copy of ``signoff/nukus_dpc_sat.toml`` outside
the repository with one line added, ``patience = 6``, and with its build
paths pointing at the build of R10 (the same netlist and DEF as R12). The
sign-off command is version 1.6d, as in R10 to R12. It ran on one core while
R12 ran beside it.

::

    15:30:54  the solver run with 50,000 conflicts starts (abc.aig, abc.log)
    16:30:54  points.txt written, 3,600 s later
    OPEN  equiv  ... 102 of 5492 registers' next states are undecided
    SIGNOFF PARTIAL nukus_dpc_sat (not signed off): 0 passed; open: equiv; ...
    real 60m40s

The solver ran at one full core for the whole hour and was stopped at the
time-out again, six times the default, with the same 102 points open.

A second run, the same but with ``patience = 24`` (four hours) and its own
output folder ``build/try/out_patience24``, started at 16:32 and used that
room:

::

    16:33:16  the solver run with 50,000 conflicts starts
    17:32:07  it ends by itself after 58 min 51 s (its log: "# DONE"), and points.txt is written
    OPEN  equiv        5 of 6 items passed, 3572 s
            error registers: 60 of 5492 registers' next states are undecided: u_filter.g_lane[0].u_lane.prod_q[30], ...
    SIGNOFF PARTIAL nukus_dpc_sat (not signed off): 0 passed; open: equiv; ...

So the first run missed the end of the solver by about a minute. Given the
time, the solver proved 42 of the 102 points and found no difference; the
other 60 it left open at its conflict limit. They are ten bits of each of
the six products, ``prod_q`` bits 30 to 39, 52 to 61 and 74 to 83 in lane
0, bits 52 to 61 and 74 to 83 in lane 1 and bits 74 to 83 in lane 2: the
upper bits of each product. The check ended with that solver run, which had
not stopped at a time-out, so more time alone did not decide them.

What it decided
---------------

* The reason in ``signoff/pending`` is corrected: with its default time-outs
  the check's solver stops at ten minutes with 102 points open; given four
  hours it ends by itself after an hour and still leaves 60 open at its
  conflict limit. Both ways the command does not decide the six differently
  built multipliers equal.
* ``patience`` is not set in the committed configuration. Any value that
  lets the solver finish adds an hour to every run of ``make signoff``, and
  the item stays open.
* The item stays open as a limit of the command, and ``make sat-equiv``
  still stands in for it.
