Top-level pipelining
====================

After run 5 the top still missed the slow corner by 0.904 ns (0.904 ns in the
flow's repaired database, 1.47 ns in the stock report before repair). The
misses were all in the top's own arithmetic:

::

   u_mech_model/operand_b[8] -> 18x6 partial product -> partial_middle[22]   slack -1.47 ns
   u_stator_model/accumulator[8] -> add and saturate -> emf_alpha[11]        slack -0.90 ns
   u_coupling_interp*/ result registers                                       slack -0.30 ns

The 18x6 partial products of the mechanical, stator and volt-second
multipliers ended in a carry-propagate add inside the first stage. They now
reduce all rows to a sum and a carry word, which are registered, and the one
36-bit add moves to the second stage. The stator model forms the flux minus
the rotor flux one slot earlier, so the EMF stage is a two-input add, and the
saturation moves into the operand select, which gives the same operand. The
interpolation adds the lower word in the same carry chain as the scaled
difference. No latency changed, the bench still matches every DAC word of the
model's vectors and ``step_cycles`` stays at 134.

Run 6 held these changes and met the target at -0.063 ns. Its worst path then
ran from ``u_mech_model/angle`` into ``coupling_interp3/partial_low``, so the
interpolation now registers its angle fraction locally (run 7). Run 7 came out
0.07 ns worse than run 6 on a path that neither change touched, which is
within the run-to-run spread of placement:

::

   3_place: slow setup WNS -0.134 ns TNS -2.820 ns, fast hold WNS -0.239 ns
   Startpoint: u_stator_model/accumulator[17]$_DFFE_PP_
   Endpoint: u_stator_model/stator_flux_beta[15]$_DFFE_PN0P_

==========================  ===========  ===========  ===========
figure                      run 5        run 6        run 7
==========================  ===========  ===========  ===========
setup WNS, slow             -0.904 ns    -0.063 ns    -0.134 ns
setup TNS, slow             -46.5 ns     -0.081 ns    -2.820 ns
hold WNS, fast (ideal)      -0.292 ns    -0.276 ns    -0.239 ns
==========================  ===========  ===========  ===========

The stator flux update, a three-input add and saturate, is now the worst path.
It can be split by adding the volt-seconds in an earlier slot, which has not
been done. The hold misses are on the ``u_gate_capture`` control pins (R12)
and wait for the clock tree and hold repair. Run 7 has 36,861 cells
(392,175 um2) besides its taps and macros.

.. image:: rotor_engine_place.png
   :width: 400
