Top-level placement
===================

The top was placed with the partition's abstract (LEF and Liberty written
from the placed ``bar_group``, one corner per session). Run 4 missed the slow
corner by 1.095 ns in the flow's repaired database, and the worst path before
repair was in the stator model's saturation index:

::

   u_stator_model/stator_flux_alpha[1] -> magnitude, 33-bit sum, clamp to 255
     -> u_stator_model/saturation_address[0]    arrival 14.32 ns, slack -1.97 ns

The magnitudes of both flux axes, their sum and the clamp sat in one cycle.
The RTL now registers the magnitudes one slot earlier and takes the table word
one slot later. The gain is first used at slot 15, so the stator word keeps
its cycle and the bench's ``step_cycles`` stays at 134. The flow also asks ABC
for 11,000 ps, because ABC sees neither wires, the 5% derate nor the 0.4 ns of
uncertainty (run 5). The two changes went in together, so their shares are not
separated.

==========================  ===========  ===========
figure                      run 4        run 5
==========================  ===========  ===========
setup WNS, slow             -1.095 ns    -0.904 ns
setup TNS, slow             -107.5 ns    -46.5 ns
hold WNS, fast (ideal)      -0.317 ns    -0.292 ns
==========================  ===========  ===========

Run 5's worst paths are ``u_stator_model/accumulator`` into ``emf_alpha`` and
``emf_beta`` (26 cells of add and saturate, 43 endpoints between -0.82 and
-0.90 ns), the ``coupling_interp`` result registers (-0.30 ns) and the
``mech_model`` partial products (-0.26 ns). The target of -0.67 ns is not met
at the top. The hold miss at the fast corner is on the ``u_gate_capture``
control pins, which the design review expected (R12) and which hold repair
after the clock tree must fix.

Run 5 has 38,318 cells (398,448 um2), 23,289 taps and 11 macros on a core of
2,101.74 x 2,904.96 um. The cells fill 22.0% of the core outside the macros.
The spine is 250.1 um wide. Global placement diverged once and went back to a
snapshot at an overflow of 0.218 (GPL-0324).

The layout picture of the top is in the record of run 7.
