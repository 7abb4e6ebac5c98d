R11 The open equivalence item of 1.1, tried again, and the overflow of both final layouts
=========================================================================================

Equivalence
-----------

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

Global route overflow of the final layouts
------------------------------------------

The late repairs of 1.0 and the ECO of 1.1 route incrementally, which reports
no overflow figure, so runs R07 to R10 gave none for the final placements.
``make congestion-final`` and ``make sat-congestion-final`` read each final
database (the same SHA-256 as R10's clean build) in a session that writes
nothing, remove its wires and its old congestion markers, route every
net, clocks too, globally again with the flow's layers and layer adjustment, and add up the
tracks over the adjusted capacity in the router's markers. At 8 threads, and
the same at 4::

    1.0  MEASURED global route overflow: 122 tracks over the adjusted capacity in 99 congestion markers (34488 nets routed again)
    1.1  MEASURED global route overflow: 115 tracks over the adjusted capacity in 93 congestion markers (34583 nets routed again)
    bad  ERROR the layout holds no routed wires, so it is no final layout: build/flow/cts.odb

By this measure the ECO did not add congestion: the 1.1 placement overflows by
7 tracks less than the 1.0 one. The same script on the database before
routing (``build/flow/cts.odb``, with a trial copy of the script that has no
wires check) gave 119 tracks, close to the 128 of the flow's own first global route, whose
session had also read the constraints. Neither final placement meets the
limit of no overflow; the detailed router left both without a violation
(R10).

Not run: the other sign-off checks, the own checks but these three targets, and the
flow, since nothing that they read changed.
