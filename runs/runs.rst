Runs
====

Each row is one flow run of the full-size ``gemv_slice``. Timing is at the slow
corner (SS, 0.63 V, 100 C) in ``func`` mode with the 5% derates and the
specification's uncertainty. Hold is the worst over the corners that the run
timed. Before the clock tree the clocks are ideal. Area is the standard-cell
area without fill and taps.

=====================  ==========  =========  =======  ========  ==========  =======  =========  ===================
Run                    Stage       WNS (ps)   TNS      Hold      Overflow    DRC      Cells      Area (um2)
=====================  ==========  =========  =======  ========  ==========  =======  =========  ===================
trial-synth, CPC 8     synthesis   n/a        n/a      n/a       n/a         n/a      88,469     11,921 (+7,838 mem)
trial-synth, CPC 4     synthesis   n/a        n/a      n/a       n/a         n/a      74,890     10,191 (+7,838 mem)
trial-place, CPC 8     placement   +32.6      0        n/a       0           n/a      87,993     n/a
trial-place, CPC 4     placement   +55.6      0        -14.6     0           n/a      75,747     11,366 (+7,838 mem)
first-route, CPC 4     GDS         +3.3       0        -3.1      0           0        81,863     12,190 (+7,838 mem)
second-route, CPC 4    GDS         +24.9      0        -5.3      0           0        84,468     12,477 (+7,838 mem)
clean-checkout, CPC 4  GDS         +27.5      0        -14.7     0           0        84,459     12,477 (+7,838 mem)
hold ECO, CPC 4        GDS         +26.1      0        +4.9      0           0        84,617     12,493 (+7,838 mem)
freeze, session ECO    GDS         +25.3      0        +7.8      0           26,674   88,730     12,845 (+7,838 mem)
freeze, routed again   GDS         +26.2      0        +6.9      0           0        88,730     12,845 (+7,838 mem)
release 1.0.1 rebuild  GDS         +26.2      0        +6.9      0           0        88,730     12,845 (+7,838 mem)
release 1.1            GDS         +27.1      0        +8.8      0           0        87,479     12,670 (+7,838 mem)
trial B, from 1.1      global rt   +0.0       n/a      n/a       0           n/a      n/a        n/a
trial C, from 1.1      global rt   -4.0       n/a      n/a       0           n/a      n/a        n/a
release 1.2            GDS         +25.9      0        +4.6      0           0        83,364     12,382 (+7,838 mem)
release 1.3 ECO        GDS         +25.7      0        +6.1      0           0        83,404     12,386 (+7,838 mem)
=====================  ==========  =========  =======  ========  ==========  =======  =========  ===================

Records:

* ``trial_synthesis.rst`` decides ``CODES_PER_CYCLE`` and the first outline,
  which held until the freeze outline.
* ``trial_placement.rst`` judges the rotation band and the reduction at
  placement and global route.
* ``first_full_run.rst`` is the first routed layout and full sign-off run, and
  the AHB slave encoding fault that it found.
* ``clean_signoff.rst`` is the sign-off run from a clean checkout and the hold
  ECO after it, whose layout passed sign-off on the previous outline, and the
  freeze outline that it proposed. Its figures stood in ``signoff.csv`` until
  the release run renewed them.
* ``codebook.rst`` is the comparison of the code format with the published
  E8P12 codebook, the failing self-check behind the RTL change.
* ``freeze_closure.rst`` is the closure at the freeze outline: the hold gap
  and the margin, the port-tree trials, the ECO in the routing session and
  why its wiring is not kept, hold cells by stage, the ten worst setup paths,
  and the release run. ``signoff.csv`` now holds that run's figures.
* ``release_1_0_1.rst`` is the rebuild of the release 1.0 layout from an empty
  ``build/``, the calibrated timing models with the ``shift`` models, the
  stage times, the layout pictures and the sign-off run of release 1.0.1.
* ``clock_tree_1_1.rst`` reads the causes of the ``core_clk`` skew and judges
  the changed tree at the clock-tree stage, at global route and after
  detailed routing from the release 1.0.1 placement, with the dangling buffer
  traced and checked.
* ``release_1_1.rst`` is release 1.1: the balanced tree built in full from an
  empty ``build/``, its targets before and after, hold cells by stage, stage
  times, the ten worst setup paths, the trials for the next release (hold
  margin by class, ECO routing of the touched nets, the stock adder map) and
  the targets that it missed. ``signoff.csv`` now holds its figures.
* ``release_1_2.rst`` is release 1.2: the scan chains restitched on the built
  tree, hold repaired at global route at the endpoints first, the ECO stage's
  hold reading traced and its hold cells ahead of branch points taken out, the
  timing models as tables, the trials from the release 1.1 placement, hold
  cells by stage, scan steps, the ten worst setup paths, stage times and the
  targets that it missed. ``signoff.csv`` now holds its figures.
* ``release_1_3.rst`` is release 1.3: the functional ECO ``code_overrun`` on
  the release 1.2 layout, the cells added and removed, the nets routed again
  around held wiring and the method's trials, the touched paths' slacks, the
  stage times, the targets against release 1.2 and those that it missed.
  ``signoff.csv`` now holds the ECO configuration's figures as well.
* ``release_1_3_1.rst`` is release 1.3.1: ``scan_en`` timed in ``shift``, its
  scan and test enables counted in sign-off's timing before and after, the
  hold ECO on ``scan_en`` on both layouts, the stage runner's inputs shown
  running a stage again, the stage times and the targets, and one ``make
  signoff`` of both configurations timed from an empty ``build/``.
  ``signoff.csv`` now holds both configurations' figures from that run.
