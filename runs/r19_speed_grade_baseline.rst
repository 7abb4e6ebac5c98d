R19 Baseline of the speed grade: release 1.2 at 800 ps
=======================================================

Version 1.3 closes the design at 800 ps. Before any change we timed the
routed 1.2 layout of run R18 (commit 11d4f54, rebuilt from a clean
checkout) at 800 ps with ``make period-probe``. It reads the layout, the
sign-off's extracted SS parasitics of R18 and the constraints of commit
b5d1678, which differ from 1.2's only in the core period and the bound of
one core period on the crossings and resets. Timing is at SS with 5% OCV,
27 ps of setup uncertainty and propagated clocks, in both modes::

    make period-probe PROBE_LAYOUT=<R18>/build/flow/eco.odb \
      PROBE_SPEF=<R18>/build/signoff/nukus_dpc/parasitics/SS.spef PROBE_SLACK_PS=100

    mode func, slow corner, core period 800 ps, wires extracted, clocks propagated
    endpoints below 100 ps: 957; failing: 423; worst slack -78.1 ps; total negative slack -14476.4 ps
    mode shift, slow corner, core period 800 ps, wires extracted, clocks propagated
    endpoints below 100 ps: 0; failing: 0; worst slack 550.3 ps; total negative slack 0.0 ps

Failing endpoints by unit and stage
-----------------------------------

Shift mode has 550 ps to spare, since its clocks run at 10 ns and the
crossings keep 800 ps as their bound. In functional mode 423 endpoints fail,
all of them in the correction filter and the LMS engine. No port, crossing,
SRAM read or control path fails.

=======  ===========================================  =========  =======  ==========
Unit     Register (pipeline stage)                    Endpoints  Failing  Worst (ps)
=======  ===========================================  =========  =======  ==========
filter   ``prod_q`` (products, stage 1)               362        183      -76.0
filter   ``fin_q`` (final add and clamp, stage 3)     128        87       -65.3
filter   ``sat_q`` (clamp flag, stage 3)              8          8        -53.8
LMS      ``b_product_q`` (gain product, stage B)      18         17       -72.7
LMS      ``d_product_q`` (tap products, stage D)      78         62       -78.1
LMS      ``phase_acc_q`` (accumulators, stage E)      255        28       -22.8
LMS      ``u_shift_q`` (update shift)                 20         19       -22.0
LMS      ``v_value_q`` (update sum)                   20         19       -55.3
=======  ===========================================  =========  =======  ==========

The endpoints count those below +100 ps. The carry-save stage (``sum_q``,
``carry_q``) and the output stage of the filter have none, and the transmit
inputs (``in_q``) keep +62.9 ps.

Slack histogram of the functional mode, 10 ps bins:

==============  =========
Slack from      Endpoints
==============  =========
-80 ps          12
-70 ps          35
-60 ps          54
-50 ps          65
-40 ps          65
-30 ps          66
-20 ps          80
-10 ps          46
0 ps            60
+10 ps          49
+20 ps          41
==============  =========

Worst paths
-----------

* ``u_lms.c_taps_q`` to ``d_product_q``: the 18 by 12 bit product of the
  error and a tap, -78.1 ps.
* ``g_lane[0].coef_q`` to ``prod_q``: the lane's 10 by 12 bit product with
  its carry-propagate add, -76.0 ps.
* ``u_align.a_x_q`` to ``u_lms.b_product_q``: the 16 by 16 bit gain
  product, -72.7 ps.
* ``g_lane[0].sum_q`` to ``fin_q``: final add, rounding and clamp, -65.3 ps.
* ``u_lms.u_coef_q`` to ``v_value_q``: the 22-bit update sum, which the
  1.2 synthesis had mapped as a ripple of full adders, since it met 909 ps
  that way, -55.3 ps.
* ``u_seq.lms_bank_q`` to ``u_lms.u_shift_q`` through the step select and
  the shifter, -22.0 ps.

The last two are arithmetic that synthesis built for 909 ps. The first four
are the structures that the speed grade must change.

LMS engine count
----------------

No run of the locked bench aligns a segment at D = 33 and ``OFFSET`` 0. The
engine bench ``tests/dpc_engine_tb.sv`` (``make engine-count``) runs the
alignment unit and the engine on that case, and we ran it on the 1.2 RTL of
commit 31eda42 before the engine changed. The segment took 152 cycles from
its start to its done, which is 2M + 4T + 10 for its 63 samples and exactly
the specification's bound of 2*N(D) + 4T + 10. At D = 9 and ``OFFSET`` 0 it
took 482 cycles against a bound of 486. The engine has no cycle to spare
at D = 33, so the speed grade may not add one.

What was not measured
---------------------

The probe reads SS only, since hold at FF does not depend on the period.
Port paths were timed against the mean clock arrival of the R18 tree.
