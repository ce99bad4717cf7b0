Run 20: release attempt at c3b8e30
==================================

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 "SIGNOFF_FLAGS=--release --record"
RUN=run20 handoff`` from an empty build folder at commit c3b8e30. It
started at 11:54 and stopped at 13:51 with make's exit status 2. It gives no
sign-off.

Both levels were built to GDS with the new flow. The lane's abstract now
carries antenna data, and the top's ECO rounds repair against 95% of each
cumulative antenna limit. The first ECO round read 76 antenna violations
against that margin (11_eco: setup +0.271 ns, hold +0.004 ns, 24
electrical). The sixth round converged with setup +0.251 ns, hold
+0.051 ns and no electrical, routing or antenna violation, as the flow
times it.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   ANTENNA kit FAIL: no report build/phys/antenna/kit.lyrdb
   ANTENNA strict FAIL: no report build/phys/antenna/strict.lyrdb

Causes:

* ``signoff run`` does not take ``--release`` and ``--record`` together, so
  neither level's sign-off ran, and every project check that reads the
  sign-off runs' netlists and parasitics failed for lack of them. A release
  needs one run with ``--record`` and another with ``--release``.
* ``scripts/antenna_deck.py`` gave KLayout a relative report path, which the
  deck resolves against its own folder, so no report was written and both
  readings failed, the planted ones included. The script now passes absolute
  paths (fixed after the run, seen to fail on the planted GDS from a relative
  output folder).

Not run: sign-off of either level, flat timing, the clock across the
hierarchy, chains, scan hand-off, worst paths, the antenna deck on the top's
GDS and the whole hand-off. Hold buffers and the floorplan rules passed on
the final databases. The workload power and IR runs passed.
