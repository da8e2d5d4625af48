Ring registers and resets: four repairs
========================================

The review of release 1.6 found four faults at the ring registers and the
resets (R-1 to R-4 of ``doc/design_review.rst``). Each was shown on the
RTL at the ports, each is repaired in ``rtl/``, and each has directed runs in
the project's testbenches that fail on release 1.6's sources and pass on
``rtl/``. Release 1.6's sources are ``rtl/`` with ``tests/repairs/rtl.patch``
taken back out, checked against the checksums of 252f968's ``rtl/``.


Causes and repairs
------------------

R-1, a SEED write that was never pushed. The node judges a write busy when
its header passes, but the write reaches the push handshake three ring
cycles later. A write whose header passed in the first ring cycles after the
core reset ended found the reset's own push running by then, so nothing
launched, and the push owed by the reset had already been cleared. The lane
kept its old seed while the write returned neither busy nor error. A write
that finds the handshake busy now owes a push, which sends the register's
value once the running push is over, and STATUS bit 1 and the node's busy
refusal cover an owed push (11f421c).

R-2, a seed from the ring side's power-up state. Each domain asserts its
reset through its synchronizer, so the ring side runs on its power-up state
for up to four ``ring_clk`` edges after ``ring_rst_n`` falls, longer than a
minimum core reset. A request raised from that state was taken by a lane
that had just left its reset, which then loaded the seed and took blocks. The
new ``sgc_ring_hold`` sees the ring reset pin through a core-clock
synchronizer and holds the core's side of the seed push and of the
TRACK_SLOT read in reset until it sees the ring's reset end. A fall of the
ring's reset counts only once the pin is seen high, since the synchronizer's
start state can show a fall of its own before the real reset (4f4f7f3).

R-3, handshake data that could change under a capture. A core reset that
cut a counter copy cleared the request, so the handshake was no longer busy
and launched the cleared counters at once, while the ring side could still
capture the old request. A handshake source now launches nothing while it is
in reset, and the reset derivation of ``doc/interface.rst`` makes the old
request invisible before the reset ends (c3cd436).

R-4, TRACK_DATA with a dropped frame's count. The tracker computed
``arrived + 1`` for every data frame, also one dropped for a closed slot, and
forwarded it to the next lookups although it was not written, so a debug
read one or two lookups behind showed it. Only written updates are
forwarded now (a82f244).


Runs
----

Every run is at 1.0 and at 0.909 ns. A run over power-up states stops at its
first failing state when it must fail. Before is ``make repairs-released`` on
release 1.6's sources, after is ``make repairs-rtl`` on ``rtl/`` (main at
ac9d312 with the simulator's four-state runs included).

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - run
     - case
     - release 1.6, first failure at 1.0 ns
     - ``rtl/``, both periods
   * - ``top/seed_reset``
     - R-1
     - lane 3 at ring 5.016 ns, the write at offset -9 of the sweep answered
       with no flag, and its completions rounded from the old seed
     - pass
   * - ``lane/seed_reset``
     - R-1
     - write at edge 7 answered taken, lo block of slot 22 from the old seed
     - pass
   * - ``top/power_up``
     - R-2
     - state 64 of 128: slot 0's first round not from seed 0
     - 128 of 128 pass
   * - ``top/power_up_ring_held``
     - R-2
     - state 4 of 48
     - 48 of 48 pass
   * - ``lane/power_up``
     - R-2
     - state 50 of 160
     - 160 of 160 pass
   * - ``lane/power_up_ring_held``
     - R-2
     - state 50 of 128
     - 128 of 128 pass
   * - ``top/reset_write``
     - R-2
     - lane 0, resets 3 ring cycles and 0.1 ns after the SEED writes, a
       round not from seed 0
     - pass
   * - ``lane/reset_write``
     - R-2
     - resets 0.30 ns after a SEED write of aba8df67, a round not from seed 0
     - pass
   * - ``top/copy_reset``
     - R-3
     - the hub's counter copy changed its data to 0 while the ring side could
       capture it (461.5 ns)
     - pass
   * - ``top/track_closed``
     - R-4
     - frame at gap 18: TRACK_DATA 005a0100, expected 005a0000
     - pass
   * - ``top/track_reset``
     - R-4
     - frame at gap 18: TRACK_DATA 005a0103, expected 005a0003
     - pass
   * - ``top/power_up``, ``lane/power_up`` in four states
     - R-2
     - not in the released set: they pass on release 1.6, whose fault needs
       a request raised at power-up
     - pass

At 0.909 ns the released runs fail alike, the block's power-up run at state
12. Sign-off's extra benches take the deterministic runs of each case.
Sign-off's simulator starts from no random state, so ``reset_write`` stands
for the power-up state there, and it catches the two mutants of
``sgc_ring_hold`` that survived the first sign-off runs (lane mutant 3, the
hold expression inverted, and top mutant 102, the release term held at 0).
The random-start runs leave out the design's own assertions, which are held
off only by a reset pin that is low from the start. The checker of
``top/copy_reset`` binds into the handshakes of the sources only, so at gate
level the run checks the counter reads alone.

On the final netlists of the release build (:doc:`release_1_7`), ``make
repairs-netlist`` passed every run at both periods, with 6 power-up states of
the block and 16 of the lane for each run over states, and the four-state
``power_up`` runs with traffic straight after the resets among them (20
minutes with ``make close-netlist``, whose 28 close runs passed as well). On
release 1.6's netlists, from a build of its sources by the same flow, the
lane's four-state run had shown ``lo_valid`` unknown 6 ns after the core's
reset ended.
