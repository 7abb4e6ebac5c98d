R11 The open equivalence item of 1.1, tried again
=================================================

Two runs of the sign-off's ``equiv`` check alone, each with 4 cores and an
output folder of its own, on the build of run R10 (the ECO DEF and the
synthesis of the patched RTL have the same SHA-256 as the inputs recorded in
R10's report). The sign-off command is the same version as in R10.

1. ``signoff run signoff/nukus_dpc_sat.toml --only equiv``, with the
   committed configuration::

       OPEN  equiv        5 of 6 items passed, 637 s
               error registers: 102 of 5492 registers' next states are undecided:
               u_filter.g_lane[0].u_lane.prod_q[27], ... [open: tool: ...]
       SIGNOFF PARTIAL nukus_dpc_sat (not signed off): 0 passed; open: equiv; ...

2. The same with a copy of the configuration, outside the repository, whose
   ``files.synth`` named a trial synthesis of the patched RTL in which the six
   multipliers below were told to take their released forms (see tools/):
   ``ERROR equiv 5 of 6 items passed, 640 s``, with the same 102 registers.

What the runs showed:

* The 102 undecided registers are 17 bits each of six products: lane 0 taps
  1 to 3, lane 1 taps 2 and 3, lane 2 tap 3. These are exactly the products
  whose sample comes over the history wrap from lanes 5 to 7 (``wrap_out``
  of the lane slice). Run records R09 and R10, the README and the pending
  list had said four multipliers; that figure is corrected to six.
* At the synthesis's word level the six products are the same operators,
  with the same operands and registers, in the released and the patched
  build. They come out in other cells only after mapping, and telling
  synthesis to take their released forms did not change the cells enough for
  the check to decide them.
* The item stays in ``signoff/pending`` as a limit of the command. ``make
  sat-equiv`` still stands in for it, and the ``rtl`` check of the same
  netlist passed in R10.

Not run: the other sign-off checks, the own checks and the flow, since
nothing that they read changed.
