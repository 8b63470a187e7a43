Register defaults from the model
================================

Blind acquisition in the reference model did not lock with the register reset values
first written in the interface specification. The run fed the model a synthetic
channel (raised cosine with roll-off 0.15, a 0.1 echo at one symbol, a 0.3-sample timing
offset, a carrier offset of 1e-4 turn per symbol and 35 dB SNR) for 20,000 symbols, in
24 runs over both constellations, with and without the timing correction applied.

Per-window MSE at 256-QAM (seed 51, timing correction applied, L for locked)::

    first values:  256 271 268 312 253 203 268 212 196 219 ...   no lock in 31 windows
    new values:    299 216 234 308 446 266 286 225 187 185 250 209 164 91L 41L 21L 18L

Three causes were found. At a CMA shift of 18 almost every tap update rounds to 0. The
blind CMA error never falls below an MSE of about 90, so a threshold of 48 is never
reached. The timing integrator truncated its step, so a slow loop drifted by half an
LSB a symbol and ran away. The reset values were changed and the timing loop now rounds
both of its gain terms.

.. list-table::
   :header-rows: 1

   * - Register
     - Before
     - After
   * - ``STEPS``
     - 0x1012
     - 0x0D10
   * - ``LOCK_THRESH``
     - 48
     - 150
   * - ``TIMING_GAIN``
     - 0x140C
     - 0x0806

With the new values every one of 204 runs over 17 channel variations locked, 256-QAM in
9 to 16 windows with the correction applied. Setting any one of the three back stops
reliable lock again. The harness of these runs was scratch work and is not kept.

The restore check depends on the carrier phase of the returning channel, which must lie
within about 2 degrees of the saved phase at 256-QAM. This is now a rule for the
channelizer in the specification, section Warm start, and is not a closed issue of the
slice.
