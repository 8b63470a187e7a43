Release run of 1.0
==================

Run r1 is one ``make signoff SIGNOFF_FLAGS="-j 7"`` in a fresh clone of the repository with
an empty ``build/`` (a link to an empty folder), started at commit b75d356 at 15:10 UTC. It
built every stage from synthesis to ``6_final.gds``, ran ``signoff run`` on ``qdm_slice``
and the seven own checks, and then, through ``make eco-signoff``, the kit update, the
two-round ECO, its extraction and timing, ``signoff run`` on ``qdm_slice_eco`` and the ECO's
own checks.

The clone was brought forward with ``git pull`` twice while the main flow ran: to commit
a829e8c (the two-round ECO, views and record changes) during the repair stage, and to commit
c917583 (the emptied pending list and the ``qdm_slice_eco`` row of ``runs/signoff.csv``)
during the main sign-off. Neither touched an input of a flow stage (``flow/qdm_slice``,
``flow/lib``, the RTL, the constraints or the platform files); the ECO's scripts were
those of c917583 when the ECO started, so the release is commit c917583's flow, with
documents added after it.

Timeline (file times of the clone's build):

.. list-table::
   :header-rows: 1

   * - Step
     - Done at (UTC)
   * - synthesis
     - 15:11
   * - detailed route (``5_route.odb``)
     - 16:57
   * - repair rounds and finish (``6_final.odb``)
     - 18:28
   * - sign-off of ``qdm_slice``
     - 19:02
   * - own checks of ``qdm_slice``
     - 19:20
   * - ECO round 1 (``kit_eco_1.odb``), round 2 (``kit_eco.odb``)
     - 19:29, 19:40
   * - sign-off of ``qdm_slice_eco`` and its own checks
     - 20:34 (``make signoff`` exited 0, 5 h 24 min in all)

Results
-------

``6_final.odb`` and ``6_final.v`` are byte for byte those of the working build (run g3),
and ``kit_eco.odb`` and ``kit_eco.v`` those of run u9 (MD5 ea4fad6e... and 4a1ab31f...),
so the flow and the ECO repeat exactly at their pinned thread counts.

.. code-block:: text

   SIGNOFF PASS qdm_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS qdm_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder, as in CI; in the
project's checkout it passes (the working build's sign-off of u9). Own checks of
``qdm_slice``: ``xcheck``, ``loops`` (restore 7 cycles, carrier loop 11 cycles),
``check-floorplan``, ``hold-share``, ``banned-cells``, ``scan-shift`` (every chain shifts)
and ``own-faults`` (every own check fails on its planted fault) passed.
Own checks of ``qdm_slice_eco``: ``kit-update-faults`` (the update stops on every planted
bad input), ``eco-check`` (0 banned instances, 8 of 8 macros in place, 141,883 of 141,904
frozen standard cells in place), ``eco-check-faults``, ``eco-hold-share`` (1.12%) and
``eco-banned-cells`` passed. ``make eco-scan-shift`` was not part of the release run; it ran
in the working build on the same netlist and every chain shifted.

The figures of both databases are those of the README's table (runs g3 and u9), which the
release run's record check compared within 2%.

Release 1.1
-----------

Run r2 is one ``make signoff`` in a fresh clone of commit fe035dc placed beside the
project's folder, so that the lock is present, with an empty ``build/`` (a link to an
empty folder) and no pull while it ran. It started at 08:57 UTC and ended at 14:25,
5 h 28 min in all, on a machine of 15 cores and 47 GB that ran only small jobs beside
it. It built every stage of the frozen design, the kit-update ECO and the power ECO, and
ran the three sign-offs one after another with their own checks, the ECOs being built
beside the first two. It exited with status 2, because the power ECO's sign-off failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Done at (UTC)
   * - synthesis
     - 08:58
   * - detailed route (``5_route.odb``)
     - 10:50
   * - repair rounds and finish (``6_final.odb``)
     - 12:20
   * - kit-update ECO, round 1 and round 2 (``kit_eco.odb``)
     - 12:43, 12:55
   * - sign-off of ``qdm_slice`` and its own checks
     - 13:00, 13:07
   * - power ECO, round 1 and round 2 (``power_eco.odb``)
     - 13:19, 13:31
   * - sign-off of ``qdm_slice_eco`` and its own checks
     - 13:42, 13:46
   * - sign-off of ``qdm_slice_power`` and its own checks
     - 14:20, 14:25

.. code-block:: text

   SIGNOFF PASS qdm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS qdm_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 12360, recorded as 12400 (within 0.02)
   SIGNOFF FAIL qdm_slice_power (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The lock check passed in all three. Every own check of the three databases passed:
``xcheck``, ``loops``, ``check-floorplan``, ``hold-share``, ``banned-cells``,
``scan-shift`` and ``own-faults`` for ``qdm_slice``; ``kit-update-faults``,
``eco-check``, ``eco-check-faults``, ``eco-hold-share``, ``eco-banned-cells`` and
``eco-scan-shift`` for ``qdm_slice_eco``; ``power-check``, ``power-check-faults``,
``power-hold-share``, ``power-banned-cells``, ``power-scan-shift``, ``power-loops``,
``gating-bench`` and ``gating-bench-faults`` for ``qdm_slice_power``. Release 1.0
therefore signs off again from a clean checkout, now with the lock present.

.. list-table:: Databases of run r2 against the working build, MD5
   :header-rows: 1

   * - File
     - Run r2
     - Working build
   * - ``6_final.odb``, ``6_final.v``
     - 88f5087a, e4346250
     - 88f5087a, e4346250 (g3)
   * - ``kit_eco_1.odb``, ``kit_eco.odb``, ``kit_eco.v``
     - 3b982661, ea4fad6e, 4a1ab31f
     - the same (u9)
   * - ``power_eco_1.odb``, ``power_eco.odb``, ``power_eco.v``
     - 5cc81ce9, 1137748c, 4b82307e
     - 78e108ee, 0b183138, d1afb163 (w4)

The frozen database and the kit-update ECO repeat exactly. The power ECO does not. Its
round 1 gated the macro clock pins in a loop over the eight macros that sorted the
OpenROAD handles as strings, and a handle's string holds its memory address, so run r2
took the macros in another order than run w4 (3, 7, 1, 5, 0, 4, 2, 6 against 0, 4, 2,
6, 3, 7, 1, 5). The same gates, enables and buffers were made under other instance
numbers, the router took slightly other paths, and round 2 added 6 hold buffers where
w4 added 7. The count of endpoints that the timing exceptions cover moved from 12,400
to 12,360 (0.3%), and the record check failed it, although 2% is its bound for the other
figures; the sign-off help says that the exceptions' coverage is recorded so that a
widening shows. Every other figure stayed within the record's bounds:

.. list-table:: Sign-off figures of the power ECO database
   :header-rows: 1

   * - Figure
     - Run w4 (working build)
     - Run r2
   * - Setup at ss, functional
     - +0.053 ns
     - +0.053 ns
   * - Hold at ss, tt and ff, functional
     - +0.148, +0.078, +0.053 ns
     - +0.148, +0.078, +0.050 ns
   * - Gating check at the 16 enable pins, ss
     - +1.116 ns worst
     - +1.116 ns worst
   * - Power on the workload (estimate)
     - 89.39 mW
     - 89.39 mW
   * - Clock-pin slew at tt, port skew at ss
     - 133.5 ps, 0.387 ns
     - 133.5 ps, 0.386 ns
   * - IR drop
     - 0.39%
     - 0.39%
   * - Cells added, removed, resized, moved
     - 56, 14, 2, 1
     - 55, 14, 2, 1
   * - Nets rerouted
     - 268
     - 224
   * - Timed endpoints, excepted endpoints
     - 35,871, 12,400
     - 35,851, 12,360
   * - Router and DRC violations, LVS, antennas
     - 0, 0, clean, none
     - 0, 0, clean, none

Commit c32b97b takes the macros in order of instance name. That changes the power
ECO's output, so its database must be built again, signed off with ``--record`` in the
working build and then released by another ``make signoff`` from a clean checkout. Its
round 1 was run once in the working build and once in r2's clone, side by side (run w5):
both took the macros in order 0 to 7, added 49 cells, removed 14, resized 1, routed 101
nets again, and wrote the same ``power_eco_1.odb`` (MD5 eafef7fc). Round 2, the sign-off
with ``--record`` and the release run have not run. The first ``make signoff`` arrangement also stopped its summary at
the first failing step, since make's shell runs with ``-e``; commit de6c982 catches each
step's status so that the summary names every step that failed.

Run r2's time, 5 h 28 min, is within the six hours aimed at.
