RTL freeze
==========

The RTL (``rtl/`` and ``ram/``) is frozen at commit 628e460. Every later
change to it carries a written reason from a report, a review or a failing
test, in its commit message and in a run record here.

The last changes before the freeze each answered a run, a review finding or a
failing test:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - reset synchronizer bypass built from kept kit cells
     - 2780719
     - the crossings check of the first early runs found ``rst_n`` reaching
       about 450 lane registers through a consensus term of the bypass mux
       (:doc:`crossings_reset_bypass`)
   * - early egress credit return in the codec, credits reserved when a
       block enters a lane's ``li`` register
     - 39f48b3, 195f887
     - the top bench's workload run measured a merge rate of 0.988 against
       the specification's 0.99
   * - residual words written as they arrive, and only residual-port users
       held at five reserved completions
     - 29b4e6b
     - the same workload run: every fourth completing block of a lane waited
       7 cycles instead of 4
   * - none for review finding R3-3 (two buffer entries of one slot)
     - 29b4e6b
     - a directed simulation showed that the lane as changed for the workload
       run already feeds the bypass from the newest entry of a slot and writes
       entries oldest first, so only a comment stating the rule was added
   * - TRACK_SLOT reply dropped when a ring reset cuts the read
     - d3c328f
     - review finding R3-6
   * - credit pool assertion, collect overflow assertion
     - c235232, 1f408b4
     - review finding R3-2, and the design check's rule against code that only
       one tool reads
   * - the top's assertions skip unknown state
     - 628e460
     - the four-state reset check (``make check-reset-x``) failed on the
       assertions before the first reset

At the freeze every level passed ``signoff run --only
lock,design,bench,coverage,mutants`` (working tree of the same RTL, before
the last assertion change):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - sgc_lane
     - 99.5%
     - 99.5%
     - 90%
     - 85%
   * - sgc_codec
     - 100.0%
     - 99.5%
     - 90%
     - 95%
   * - sgc_top
     - 99.8%
     - 99.6%
     - 90%
     - 90%

The outline of every level is recorded in the plan (``doc/plan.rst``, RTL
freeze) from the sizes that ``doc/floorplan.rst`` derives from the measured
cell and macro area at the utilization targets: the lane 154.032 by
145.2 um, the codec 71.136 by 191.616 um and the block 403.2 by 302.4 um.

The outline has not been added to the specification's limits
(``signoff/*.limits.toml``), which the project copies and does not edit.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - a clock gate in front of every memory clock pin, enabled by exactly
       that port's enable (``ce`` of the accumulator and residual memories,
       ``wen`` and ``ren`` of the skid and tracker register files), with
       ``scan_en`` as its test enable; ``scan_en`` passed down to the
       wrappers
     - e00f0ec
     - the power breakdown of release 1.3 (:doc:`power_breakdown_1_3`): the
       memories' clock pins spent 91.5 of the 197.0 mW of the block on the
       workload, clocked on every cycle while their enables were high on
       3.5% (codec skid), 25% (lane residual), 31% (lane accumulator) and
       45% (tracker) of cycles (finding P-2, :doc:`power_recovery`)
   * - the close command (op 2 of the command header, whose op field grows
       to bits [3:2]), as the patch ``eco/slot_close/rtl.patch`` to
       ``sgc_codec_parser.sv``, ``sgc_codec_delta.sv`` and
       ``sgc_top_tracker.sv``, applied to a copy of ``rtl/`` in the build
       folder; ``rtl/`` stays that of release 1.5
     - 51fb325, in its final form 6a342f6
     - the change request of release candidate 1.6: a slot could be opened
       and opened again, but only a core reset closed it, so the host could
       not retire the slot of a finished collective, and a late or stray peer
       frame for it started a round that nobody awaited
       (:doc:`functional_eco`)
   * - the close command in ``rtl/`` itself: the same patch applied to
       ``sgc_codec_parser.sv``, ``sgc_codec_delta.sv`` and
       ``sgc_top_tracker.sv``, so that release 1.6's sources hold it; release
       1.5's sources are ``rtl/`` with the patch taken back out, checked
       against the checksums of that release's ``rtl/`` (``make rtl-1.5``)
     - 0c54684
     - the same change request, released in 1.6: a build or a derivative
       started from ``rtl/`` must not lose the close, and the hand-off's
       netlists must prove equal to the sources that ``rtl/`` holds
       (:doc:`release_1_6`)
   * - the repairs of the ring registers and resets: a handshake source
       launches nothing in reset (``sgc_handshake.sv``), a SEED write that
       finds the push busy owes one and the busy flag covers it
       (``sgc_lane_regs.sv``), the core holds its side of every transfer
       from the ring in reset from the ring reset pin until the ring's reset
       has ended (new ``sgc_ring_hold.sv`` in the lanes and the hub), and the
       tracker forwards only written updates (``sgc_top_tracker.sv``);
       release 1.6's sources are ``rtl/`` with ``tests/repairs/rtl.patch``
       taken back out (``make rtl-1.6``)
     - c3cd436, a82f244, 11f421c, 4f4f7f3
     - faults R-1 to R-4 of the review of release 1.6, each shown by a
       directed run that fails on release 1.6's sources
       (:doc:`ring_repairs`)

A memory model does nothing on an edge with its enable low, so the gates
change no function. The locked benches pass unedited on the changed RTL,
sign-off's equivalence proves every netlist against it, and ``make
check-memory-gates`` runs every bench run of the lane and the block with a
checker in each memory wrapper that compares the memory with an ungated copy
and sees its clock pin rise in every enabled cycle and at every shift clock.

The close changes the function. The patched sources are the function of
release candidate 1.6, and every locked bench case but ``errors`` passes on
them unedited; ``errors`` sends opens with bit 3 set, which are closes now,
and stays open in ``signoff/pending`` beside its new values in
``tests/cases/errors_close``.

In release 1.6 ``rtl/`` carries the close, and the locked case ``errors``
holds the values that the model gives its stimulus under the close, so every
locked bench case passes on ``rtl/``. Release 1.5 stays buildable from its
own commit, but its benches now fail on ``errors``, as the function
changed.

The repairs of release 1.7 change the function only where release 1.6 broke
its own specification. Every locked bench case passes on them unedited, and
the directed runs of :doc:`ring_repairs` fail on release 1.6's sources and
pass on ``rtl/``.
