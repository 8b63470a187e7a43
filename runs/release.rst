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

The release run of 1.1 has not been made. It is one ``make signoff`` at one commit, in a
fresh clone placed beside the project's folder so that the lock is present, with an empty
``build/`` and no pull while it runs. Its record must compare ``6_final.odb`` and
``kit_eco.odb`` with runs g3 and u9 by MD5, and ``power_eco.odb`` with run w4
(``0b183138``).

A first ``make signoff`` of the working build ran the three sign-offs side by side once
the databases existed (each command at 4 jobs), beside a CI run. The power ECO's
``signoff run`` was killed by the kernel for want of memory after 11 minutes:

.. code-block:: text

   Out of memory: Killed process 16162 (python3) total-vm:15765424kB, anon-rss:10906588kB

At that moment two other sign-off processes held 8.3 and 6.2 GB and three DRC sessions
4.5 GB each, on a 47 GB machine. The other two went on and gave ``SIGNOFF PASS qdm_slice:
30 passed`` and ``SIGNOFF PASS qdm_slice_eco: 31 passed`` with every own check passing
(``eco-scan-shift`` now among them), so release 1.0 still signs off on the present flow
(working build, commit efb3d49's flow, 42 min in all). ``make signoff`` therefore runs one sign-off at a time
beside the next ECO's build: the frozen database's sign-off beside the kit-update ECO,
then the kit-update ECO's sign-off beside the power ECO, then the power ECO's sign-off.
From the step times so far the release run should take about 6 h 15 min: 3 h 18 min to
``6_final.odb`` (r1), about 55 min for the frozen database's sign-off and own checks
(r1), about 65 min for the power ECO's two rounds, extractions and gating check (w4),
longer than the kit-update ECO's sign-off beside it, and about 55 min for the power
ECO's sign-off and own checks (w4). That is more than the six hours aimed at. This
arrangement of ``make signoff`` has not run end to end.
