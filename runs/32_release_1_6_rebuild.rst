Release 1.6 rebuilt, the li1 reading tried again, and the route marker check
=============================================================================

Run 28 and release run 29 rebuilt release 1.6 on a machine whose build folder
started empty, with signoff 1.6d, as runs 26 and 27 had.

Run 28
------

``make signoff THREADS=8``, without ``--record``, in an empty build folder,
started in a checkout of commit f77b344 with no change in its tree. Commit
8d8deba (the route marker check below) was made in that tree while the run
went on; it adds targets and scripts that no stage reads, and the run's own
recipe was read at its start::

    SIGNOFF PASS demod_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN demod_slice_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    make signoff: demod_slice: sign-off command exit 0, project checks exit 0
    make signoff: demod_slice_eco: build exit 0, sign-off command exit 0, project checks exit 0

Each configuration passes one check more than in run 27 (30 against 29): the
sign-off's ``record`` check, which is not applicable under ``--record``.

- The base's final DEF has checksum d02c3330... (``make eco-base-check``
  passed), and the changed final DEF 3cf6c37d..., the same as in runs 26 and
  27: the flow and the change repeat exactly from the committed files.
- The frozen check's ``layer/li1`` on signoff 1.6d still reads 27 changes, the
  first five as in run 27 (``_008017_``, ``antnet33285``,
  ``dropped_index_high_zero``, ``dropped_index_low_zero``,
  ``dropped_index_other_n``, each ``L1M1_PR new``). The other eight items of
  the check pass (``base_layers``, ``clock_tree``, ``ports``, ``pins``,
  ``pin_order``, ``outline``, ``layer/via4``, ``layer/met5``: 0 changes). The
  ``tool:`` row stays in ``signoff/pending``.
- Sign-off figures of the changed layout: setup at ss with the aging derate
  +0.589 ns, hold +0.104 ns (ff), power on the workload at tt 117.86 mW,
  static drop 0.070%, DRC 0 markers, router violations 0, cells added,
  removed, moved and resized 0, nets rerouted 32, sign-off clock skew 0.398
  ns, 49,103 synthesized cells. The base: +0.589 ns, +0.104 ns, 117.86 mW,
  0.070%.
- Project checks of the changed layout: scan shift through the eight chains
  (1025 x 7 and 88 flops), clock tree 3.438 ns insertion and 0.437 ns skew
  (base 3.444 and 0.438), clock rule 494 of 494 nets, timing summary with no
  violating endpoint in two modes and three corners, hand-off check, spare map
  check (14 used spares) and its bad input, mask check and its bad inputs,
  equivalence chain and its bad input, DROPPED bench bad inputs.

The route marker check
----------------------

Run record 30 listed that the route stage did not itself fail on a router
marker on a routed net. From commit 8d8deba ``make eco-route-marker-check``
(``scripts/route_marker_check``) reads the route session's marker report and
the change's net list, counts the markers by type and layer, and fails if a
marker names a routed net or if a line of the report cannot be read; ``make
signoff`` runs it with its bad input on the changed layout. On run 28's
changed layout, run by hand after that run::

    markers_on_routed_nets 0
          44  Metal Spacing on met1
          32  Metal Spacing on met2
         578  Metal Spacing on met3
         215  Metal Spacing on met4
           8  Min Width on met1
          94  Min Width on met3
    route marker check: PASS: 971 markers, none on the 32 routed nets

``make eco-route-marker-check-bad-input`` failed it on a copy of the report
with a routed net added to the first marker's sources, on a copy with a line
that the router never writes, and on a missing report, and passed it on the
report itself. The markers among the held wires stay as run record 30 gives
them; the finish stage's check of the spliced layout and the sign-off's DRC
judge the whole layout.

Release run 29
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 8d8deba, with an empty home folder and the lock beside the checkout, in
a build folder that started empty, while run 28's build folder stayed apart::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN demod_slice_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 0, project checks exit 0
    make signoff: demod_slice_eco: build exit 0, sign-off command exit 0, project checks exit 0

- The base's final DEF has checksum d02c3330..., as in runs 25 to 28. The
  mask check compared run 28's base GDS with run 29's on every layer:
  ``mask_check: PASS, every fixed layer is identical; re-drawn layers that
  differ: none (51 layers, 152 s)``.
- The changed final DEF has checksum 3cf6c37d..., as in runs 26 to 28. The
  frozen check's ``layer/li1`` reads the same 27 changes on signoff 1.6d, and
  its other eight items pass.
- Sign-off figures of the changed layout, the same as run 27's: setup at ss
  with the aging derate +0.589 ns, hold +0.104 ns (ff), power on the workload
  at tt 117.86 mW, static drop 0.070%, DRC 0 markers, cells added, removed,
  moved and resized 0, nets rerouted 32, sign-off clock skew 0.398 ns, 49,103
  synthesized cells. The base: +0.589 ns, +0.104 ns, 117.86 mW, 0.070%,
  49,058 synthesized cells.
- ``runs/signoff.csv`` is unchanged by the ``--record`` run: its figures are
  those that run 27 recorded.
- Project checks of the changed layout, all passed: scan shift through the
  eight chains, clock tree 3.438 ns insertion and 0.437 ns skew, clock rule
  494 of 494 nets, timing summary with no violating endpoint, hand-off check
  (12 views, 182 pins), the base check, spare map check and its bad input,
  mask check (the eight re-drawn layers differ, every fixed layer identical)
  and its three bad inputs, equivalence chain and its bad input, DROPPED bench
  bad inputs, and the route marker check (971 markers, none on the 32 routed
  nets) with its three bad inputs.

The timing summary, clock rule report and picture of the changed layout in
``runs/`` and ``doc/images/`` come from run 27; runs 28 and 29 built the same
changed final DEF.
