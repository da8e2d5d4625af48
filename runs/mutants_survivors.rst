Surviving mutants
=================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control
logic at each level, and the benches must catch 26 and 14 of them. Release 1.2
caught 27 of 30 at every level, and 17, 19 and 18 of 20 in the lane, the codec
and the top (``mutants/mutants.csv`` of the release 1.2 build). This record
takes each survivor through the RTL, gives the test that catches it, or shows
why no short test can.

A fresh ``signoff run --only mutants -j 4`` at 4d32a42, which holds the
released RTL, benches and vectors, gave the same survivors and figures as the
release build:

.. list-table:: Before
   :header-rows: 1

   * - level
     - all
     - control
     - survivors (all)
     - survivors (control)
     - run time
   * - sgc_lane
     - 27 of 30, 90.0%
     - 17 of 20, 85.0%
     - 1, 4, 10
     - 90, 95, 106
     - 128 s
   * - sgc_codec
     - 27 of 30, 90.0%
     - 19 of 20, 95.0%
     - 0, 2, 19
     - 105
     - 111 s
   * - sgc_top
     - 27 of 30, 90.0%
     - 18 of 20, 90.0%
     - 1, 8, 10
     - 92, 104
     - 515 s

Equivalent and set-aside mutants (codec 92 and 98, top 4, 97, 100 and 103)
are replaced in the draw and are not survivors.

Where new tests can go
----------------------

The locked benches take two plusargs. ``+test=NAME`` selects a run from a
fixed list in the bench, and the run reads ``tests/cases/NAME`` (top) or
``tests/cases/lane_NAME`` (lane). Any other name fails as an unknown test, so
a new case file is never read by a locked bench. ``+period_ns`` sets the core
clock, and since the simulator returns the first match, a run's own value
comes before the one that sign-off appends. The top and codec configurations
already hold 12 runs, sign-off's maximum for one bench (a thirteenth fails
``design`` with ``bench/runs: 13 runs (at most 12)``).

Every locked run was repeated with each survivor on, at core periods of 0.5,
0.75 and 1.15 ns in the lane (its power-on needs a period below 1.18 ns) and
0.75 and 1.25 ns in the codec and the top, and the top's ``reset_core`` also
at 0.5, 0.7, 0.8, 0.9 and 0.990 to 1.010 ns. Only top mutant 104 fell, in
``reset_core`` at 0.5 to 0.75 ns.

The new tests are therefore extra benches in the levels' sign-off
configurations:

- ``tb/sgc_lane_directed_tb.sv`` in ``signoff/sgc_lane.toml``, with the runs
  ``pending``, ``seed``, ``test_mode`` and ``counters``. ``pending`` reads
  the new case ``tests/cases/lane_pending``, written by ``tests/gen_cases.py``
  from the model.
- ``tb/sgc_top_directed_tb.sv`` in ``signoff/sgc_codec.toml`` and
  ``signoff/sgc_top.toml``, with the runs ``status`` and ``test_mode``.
- The locked top bench's ``reset_core`` at a core period of 0.75 ns, in
  ``signoff/sgc_top.toml``.

Sign-off counts extra benches for coverage and mutants but not at a release,
and its bench check runs only the design's own runs. The mutants check runs
every extra run twice with no mutant on, and both must pass. The figures that bind at
a release are therefore unchanged, and sign-off prints them beside the new
ones.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 36 25

   * - no.
     - place
     - change
     - what the RTL does with it
     - answer
   * - 1
     - ``sgc_lane_residual.sv:185``, the clearing term of ``pending[37]``
       (the loop is unrolled, and only slot 37's term is drawn)
     - ``push`` stuck at 1
     - ``pending[s]`` holds a first peer, a load or an open of slot ``s``
       (``sgc_lane_input.sv:79`` to ``81``) from the completion's start until
       its last residual word is in the write buffer. With the change it
       falls whenever ``fill_slot`` is 37. After two completions of slot 37
       with no other completion between them, ``fill_slot`` still holds 37,
       so the flag falls the cycle after the second completion starts, and a
       first peer right behind it reads the residual from before that round.
       No locked lane case brings slot 37 into that state.
     - ``pending``: every slot 0 to 63 runs three one-peer rounds back to
       back, a load, a round, an open and two rounds. Caught:
       ``lo output 227 for slot 37 differs``.
   * - 4
     - ``sgc_lane_random.sv:47``, the hold of ``reload``
     - the value after ``reload <= 1'b0`` stuck at 0
     - A new seed is held in ``reload`` while ``advance`` is high and loaded
       in the next cycle without it, so it always falls between two
       completions. With the change ``reload`` lasts one cycle, and a seed
       that arrives in one of a completion's two ``advance`` cycles is lost,
       so the generator runs on from the old seed. The lane bench writes SEED
       only while the lane is idle, and the top bench only while no
       completion is in flight.
     - ``seed``: references are the probe block after seed B is loaded
       while idle and ``k`` = 0 to 16 completions have run. SEED B is then
       written 16 times during a burst of 16 completions, each time at
       another point, and the probe after each burst must match a
       reference. Caught: ``trial 6: the probe after a SEED write during a
       burst matches no run from seed B``.
   * - 10
     - ``sgc_reset_sync.sv:31``, ``pin_reset`` of ``u_ring_reset``
     - stuck at 0
     - The pin reaches the internal reset only through the ``A1``/``A2``
       term of the two bypass cells, which ``test_mode`` enables. With
       ``test_mode`` low the change does nothing, and in test mode the ring
       domain is never reset. Both locked benches tie ``test_mode`` low.
     - ``test_mode``: SEED written, ``ring_rst_n`` pulsed with ``test_mode``
       high until the synchronizers have settled, then SEED must read 0.
       Caught: ``SEED after a ring reset in test mode reads 7e570de5``.
   * - 90
     - ``sgc_lane_requant.sv:109``, the reset of ``k_valid``
     - reset condition stuck at 0
     - ``k_valid`` takes ``feed && (s3_word == 2'd3)`` in every cycle, and
       ``s3_data`` under ``feed`` is reset (``sgc_lane_accum.sv:123``). So
       without its reset ``k_valid`` differs only at the first edge of an
       internal reset, when a completion can be in flight. Its loads in
       reset (``rounded_low``, ``error_shift``, ``error_exponent``,
       ``error_slot``) are read only after the next ``k_valid`` has loaded
       them again, and ``second_pair``, ``error_active``, the generator and
       the counters are reset with priority. Only an internal reset of
       exactly one cycle lets the stray ``k_valid`` reach ``second_pair``
       and ``lo_valid``. A pin held low for ``L`` cycles gives at least
       ``L - 1`` cycles of internal reset, and ``L`` is at least 17.
     - No test within the specification: the reset is redundant for every
       ``rst_n`` pulse of the specified length. Only a pulse shorter than
       two cycles shows it.
   * - 95
     - ``sgc_lane_counter.sv:16``, ``low_full`` of BLOCKS
     - ``event_seen`` stuck at 0 as its condition
     - The upper half of a counter steps on ``low_full``, the registered
       all-ones flag of the lower half. With the change ``low_full`` stays
       0, so BLOCKS never passes 65,535. The locked cases hold at most 4,096
       transfers.
     - ``counters``: 65,537 two-peer rounds on two slots, exponent 240,
       scale 254 and every value 7, whose sum needs a shift of 15 against a
       limit of 14. BLOCKS must read 131,074 and SCALE_SAT 65,537. Caught:
       ``BLOCKS reads 00000002, expected 00020002``.
   * - 106
     - ``sgc_lane_counter.sv:16``, ``low_full`` of SCALE_SAT
     - the value under ``event_seen`` stuck at 0
     - As 95, for SCALE_SAT.
     - ``counters``. Caught: ``SCALE_SAT reads 00000001, expected
       00010001``.

Codec
-----

The codec is tested where it stands, in the top bench, so its ports see only
what the top drives.

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 36 25

   * - no.
     - place
     - change
     - what the RTL does with it
     - answer
   * - 0
     - ``sgc_reset_sync.sv:34``, pin ``A2`` of ``u_reset.u_early_bypass``
     - stuck at 0
     - As lane 10, for ``rst_early`` of the codec's core domain, which
       resets the port flops (``in_ready``, ``out_valid``). In test mode
       they would not follow ``rst_n``.
     - ``test_mode`` of the directed top bench: ``in_ready`` and
       ``out_valid`` must be low two edges after ``rst_n`` falls with
       ``test_mode`` high. Caught.
   * - 2
     - ``sgc_codec_ingress.sv:48``, ``held``
     - ``written[0]`` stuck at 1
     - ``held`` reads one beat more when ``written`` is even. Only ``room``
       reads it, and ``in_ready`` takes ``room`` only in a cycle after
       ``in_valid`` was low (line 67), while ``room_after`` is unchanged. So
       ``in_ready`` stays low for one cycle when three beats are held after
       a gap, and the next beat is taken a cycle later. No beat, frame,
       counter or order changes, because the stream is defined by the beats
       transferred.
     - None. Only the cycle at which ``in_ready`` rises moves, and that
       cycle depends on when the parser is done with a beat, which the
       untimed model does not give. A test needs a cycle-true reference of
       the parser. Open.
   * - 19
     - ``sgc_codec_encoder.sv:96``, ``taken_residual``
     - ``enc_kind[1]`` stuck at 1
     - ``taken_residual`` becomes true for kinds 0 and 2 instead of 2. The
       registers load only with ``enc_valid``, and the top's collect stage
       sends only the kinds of its lane queue entries
       (``sgc_top_collect.sv:156``), which are loaded only with ``lo_valid``
       and so hold ``KIND_DATA`` or ``KIND_RESIDUAL``
       (``sgc_lane_output.sv:55`` to ``62``). Kinds 1 and 2 give the same
       result either way.
     - No test: redundant in the block. Only the codec's own ``enc`` port
       could offer kind 0 or 3, and the top never does.
   * - 105
     - ``sgc_codec_regs.sv:34``, FRAMES_IN
     - bit 28 stuck at 0
     - The counter shows the change from 268,435,456 ingress frames on.
     - No short test: a long counter. A locked case holds at most 2,048
       frames.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 5 17 17 36 25

   * - no.
     - place
     - change
     - what the RTL does with it
     - answer
   * - 1
     - ``sgc_handshake.sv:45``, ``source_data[31]`` of lane 2's counter
       copy
     - stuck at 0
     - Bit 31 of the copy is bit 31 of ACC_SAT (``sgc_lane_regs.sv:153``),
       which needs 2,147,483,648 saturating blocks.
     - No short test: a long counter.
   * - 8
     - ``sgc_codec_regs.sv:35``, FRAMES_OUT
     - bit 18 of the next count stuck at 0
     - The counter shows the change from 262,144 egress frames on. That is
       at least as many completions and cycles, several seconds of the top
       bench on the RTL and more on the netlists.
     - No short test: a long counter.
   * - 10
     - ``sgc_codec_ingress.sv:48``, ``held``
     - ``oldest[0]`` stuck at 0
     - As codec 2, when ``oldest`` is odd.
     - None, as codec 2. Open.
   * - 92
     - ``sgc_handshake.sv:62``, the reset value of ``acknowledge`` in lane 0's
       SEED handshake
     - inverted
     - ``acknowledge`` is 1 through a core reset, so the ring side reads its
       handshake busy, and STATUS bit 1 of lane 0 reads 1 in every core
       reset. A SEED request cut by the reset is dropped instead of taken
       again, but the push after the reset brings the same SEED, so the
       seed of the core ends the same. The locked bench reads STATUS in a
       core reset but checks only bit 0, and it accepts either outcome of a
       write around a reset.
     - ``status`` of the directed top bench: with nothing in flight, STATUS
       of every node must read exactly 1 in a core reset and 0 after it.
       Caught: ``STATUS in a core reset of lane0 reads 00000003``.
   * - 104
     - ``sgc_handshake.sv:62``, ``capture`` into ``dst_valid`` of lane 1's
       SEED handshake
     - inverted
     - ``dst_valid`` is high in every cycle without a capture, so lane 1 is
       seeded at once after a core reset and takes blocks before the push
       has arrived. Its first completion then uses the generator's reset
       state. At 1.0 ns the push of the locked ``reset_core`` still arrives
       before lane 1's first completion (slot 17).
     - ``reset_core`` of the locked bench at a core period of 0.75 ns, so
       that the push takes a third more core cycles. Caught: ``egress frame
       389 (slot 17) differs``, slot 17 being lane 1's.

The run at 0.75 ns keeps the bench's ring clock of 5.016 ns, which is as if
the ring ran at 150 MHz beside a 1.0 GHz core, below the 188 MHz on which the
specification bases its minimum reset lengths. The core reset of
``reset_core`` lasts through six ring accesses, far longer than its minimum,
and the power-on resets start together with no request in flight, so the run
rests on no minimum length. The clean RTL passes it.

After
-----

Every level passed ``signoff run --only bench,coverage,mutants -j 4`` with
the extra benches (build folders ``after_sgc_lane``, ``after_sgc_codec`` and
``after_sgc_top``), and ``--only lock,design`` and ``signoff lock`` passed
too:

.. list-table:: After
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
     - lines and branches
     - locked bench alone
     - run time
   * - sgc_lane
     - 30 of 30, 100%
     - 19 of 20, 95.0%
     - 90
     - 100% and 100%
     - 90.0% and 85.0%, lines and branches 99.5% and 99.5%
     - 136 s
   * - sgc_codec
     - 28 of 30, 93.3%
     - 19 of 20, 95.0%
     - 2, 19, 105
     - 100% and 99.5%
     - 90.0% and 95.0%, lines and branches 100% and 99.5%
     - 154 s
   * - sgc_top
     - 27 of 30, 90.0%
     - 20 of 20, 100%
     - 1, 8, 10
     - 99.8% and 99.6%
     - 90.0% and 90.0%, lines and branches 99.8% and 99.6%
     - 596 s

The same runs with ``lock`` and ``design`` added, of commit 8cef851
(build folders ``final_sgc_lane``, ``final_sgc_codec`` and
``final_sgc_top``), gave the same figures and survivors in 144, 176 and
564 s.

The extra runs add little time. ``--only bench,coverage,mutants -j 4`` took
as long on the same machine at 4d32a42 (base) as with the extra benches,
within the spread that the machine's other jobs give:

.. list-table:: Run time of bench, coverage and mutants
   :header-rows: 1

   * - level
     - 4d32a42
     - with the extra benches
   * - sgc_lane
     - 149 s
     - 136 s
   * - sgc_codec
     - 150 s
     - 154 s
   * - sgc_top
     - 567 s
     - 596 s

The longest new run is ``counters``, 754 us of simulated time in 2.3 s on
the RTL, and about 4 s in the mutants check's builds.

What was not run
----------------

Gate-level simulation needs the levels' netlists, which this build does not
have, so it was not run, and whether it repeats the extra benches was not
seen. The whole sign-off and ``make test`` were not run. A copy of the RTL
with mutant 4 written in by hand served only to see the ``seed`` run fail
before sign-off ran it.

Open
----

- Lane 90 stays a survivor, since it shows only under a reset shorter than
  the specification allows.
- Codec 2 and top 10 stay survivors. They move only the cycle at which
  ``in_ready`` rises, and no test was written for that.
- Codec 19 and 105 and top 1 and 8 stay survivors for the reasons in the
  tables.
- The new tests do not count at a release. To count, the locked benches would
  need a way to read a new case folder and to take the directed runs, and the
  top-level bench's 12 runs leave no room for ``reset_core`` at 0.75 ns unless
  one of them changes.

Release 1.6
-----------

Release 1.6 carries the close command in ``rtl/``, and the locked case
``errors`` holds the close's values. The locked benches pass on ``rtl/``
(``signoff run signoff/sgc_codec.toml --only bench`` and the same for the
top, 16 of 16 items each), so coverage and mutants give figures again. They
were run at 0c54684 with ``signoff run CONFIG -D build=build -j 4 --only
coverage,mutants`` for ``sgc_codec``, ``sgc_codec_1g1``, ``sgc_top`` and
``sgc_top_1g1``. The two grades differ only in the core period, and they drew
the same mutants and gave the same verdicts.

The codec and the top have the same six survivors as release 1.5. The top's
survivor that the candidate's record names, the reset value of lane 0's
ACC_SAT ``low_full`` flag (``sgc_lane_counter.sv:13``), is caught again by
``test=errors`` with the renewed values. Equivalent mutants (codec 92 and 98,
top 97 and 100) and those set aside (top 4 and 103) are replaced in the draw
and are not survivors.

Codec 2 and top 10
~~~~~~~~~~~~~~~~~~

Both change ``held`` in ``sgc_codec_ingress.sv:48``. Codec 2 holds
``written[0]`` at 1, and top 10 holds ``oldest[0]`` at 0, so ``held`` reads
one beat more when ``written`` is even or ``oldest`` is odd. ``in_ready``
takes ``room`` only in a cycle after ``in_valid`` was low, so with three beats
held after an idle cycle it falls for one cycle, and the next beat is taken a
cycle later. No beat is lost. Earlier releases left them open, since the
cycle at which ``in_ready`` rises again depends on the parser's progress.

The interface specification needs no cycle-true parser for a test. It keeps
``in_ready`` high while the codec holds fewer than four beats, counted from
the oldest beat that the parser still needs. That beat never moves back, so
the count rises only when a beat is taken, and ``in_ready`` never falls at an
edge that took no beat. The new run ``ingress_gaps`` of
``tb/sgc_top_directed_tb.sv`` checks this. It opens slots 8 to 15 with
one expected peer and sends 546 dense data frames, one to a beat, with one or
two idle cycles between beats. In each of 12 phases ``out_ready`` is held low
for 150 to 403 cycles, so the egress credits run out, the lanes stop, and the
codec fills its four beats. Both mutants, written by hand into a copy of
``rtl/`` outside the repository, fail it with 8 or 9 errors at core periods
of 0.75, 0.909, 1.0 and 1.25 ns and seeds 1, 7 and 23 (at 1.0 ns the first
is ``in_ready fell at an edge that took no beat`` at 730.5 ns), and ``rtl/``
passes all 12 of these runs.

Top 8
~~~~~

Bit 18 of the next FRAMES_OUT count is held at 0
(``sgc_codec_regs.sv:35``), so the count returns to 0 at 262,144 egress
frames. The new run ``frames_out`` opens slots 8 to 15 with one expected peer
and sends 32,771 beats of eight empty data frames (``n`` = 0), which complete
262,168 rounds. FRAMES_IN must then read 262,176 and FRAMES_OUT 262,168. The
run takes two core cycles per frame, 525 us of simulated time in 9.7 s of CPU
on the RTL. The mutant written by hand fails it with ``FRAMES_OUT of codec
reads 00000018, expected 00040018``. It is an extra run of the top only,
since the codec's draw has no FRAMES_OUT mutant.

Codec 19
~~~~~~~~

``taken_residual`` (``sgc_codec_encoder.sv:96``) becomes true for kinds 0 and
2 instead of 2. It has no effect at the codec's ports for any input that the
``enc`` table of the interface allows, which was proved. The original and the
mutated ``sgc_codec_encoder`` were compared at their ports by Yosys's
``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct -seq 5``, with
``scan_en`` at 0, each clock gate written as the enable of the flops that it
clocks, and ``enc_kind`` taken as 1 wherever a stimulus offers kind 0 with
``enc_valid``. All 5,673 equivalence points were proven. With ``enc_kind``
left free, ``taken_residual`` stays unproven, so the proof does rest on the
restriction. ``make check-mutant-proofs`` (CI) runs both proofs
(``checks/mutant_proofs/``) and fails unless the first holds and the second
does not. In the block the top never offers kind 0. ``enc_kind`` is loaded
from the head of a lane queue that holds at least one entry
(``sgc_top_collect.sv:101`` to ``156``), entries are written only with
``lo_valid``, and a lane loads ``lo_kind`` with ``KIND_DATA`` or
``KIND_RESIDUAL`` in every cycle that sets ``lo_valid``
(``sgc_lane_output.sv:55`` to ``62``). That last step is argued from the RTL
and was not proved.

Long counters
~~~~~~~~~~~~~

Codec 105 holds bit 28 of FRAMES_IN at 0 (``sgc_codec_regs.sv:34``), which
shows from 268,435,456 parsed frames. The parser takes at most one frame a
cycle, so a run would need over 80 minutes at the speed of ``frames_out``
(54,000 cycles a second).
Top 1 holds bit 31 of lane 2's counter copy (``sgc_handshake.sv:45``), which
is bit 31 of ACC_SAT and needs 2,147,483,648 saturating blocks. Both stay
survivors with no test.

Figures
~~~~~~~

The runs after the new tests used ``--only bench,coverage,mutants`` with the
same options, the codec at 1.0 GHz at 109150b and the others at a77cabe. The
extra runs do not count at a release, and with the locked benches alone the
figures are unchanged: 90.0% and 95.0% in the codec, 90.0% and 90.0% in the
top.

.. list-table:: Mutants and coverage of release 1.6 (both grades alike)
   :header-rows: 1

   * - level
     - run
     - all
     - control
     - survivors
     - lines and branches
     - mutants run time
   * - codec
     - 0c54684
     - 28 of 30, 93.3%
     - 19 of 20, 95.0%
     - 2, 19, 105
     - 100% and 99.5%
     - 248 s, 223 s at 1.1 GHz
   * - codec
     - 109150b, a77cabe
     - 29 of 30, 96.7%
     - 19 of 20, 95.0%
     - 19, 105
     - 100% and 99.5%
     - 272 s, 245 s
   * - top
     - 0c54684
     - 27 of 30, 90.0%
     - 20 of 20, 100%
     - 1, 8, 10
     - 99.8% and 99.6%
     - 718 s, 703 s
   * - top
     - a77cabe
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - 1
     - 100% and 99.8%
     - 693 s, 628 s

``frames_out`` also reaches the step of a lane counter's upper half
(``sgc_lane_counter.sv:18`` and ``19``), which raises the top's coverage. The
branch left in both levels, ``pending > 8'd15`` in ``sgc_codec_skid.sv:148``,
cannot be reached from reset. ``pending`` takes at most 3 early credits and 1
left beat in a cycle, and every cycle returns all of it up to 15, so it never
exceeds 4.

Not run
~~~~~~~

The whole sign-off was not run, nor the lane's coverage and mutants, since
the lane is release 1.5's. Gate-level simulation was not run, so
``ingress_gaps`` and ``frames_out`` ran on the RTL only. ``ingress_gaps``
checks ``in_ready`` and that egress beats leave, but not the egress frames'
values, which the locked runs check. The proof of codec 19 ran from a scratch
folder and its files are not in the repository. The memory clock-gate check
(``checks/memory_gates.mk``) repeats sign-off's extra runs but does not list
the two new ones yet. Both passed it, with the reset length checker, when
added to it from outside the repository. Codec 105 and top 1 stay
survivors.

Release 1.7
-----------

Release 1.7 changes the RTL of every level (:doc:`ring_repairs`), so sign-off
draws its mutants again. The figures are from the recorded runs of the
release build, with the extra benches of the repairs in the draw's runs; the
two grades of a level drew the same mutants and gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - level
     - all, caught
     - control, caught
     - survivors
     - the locked bench alone (all, control)
   * - lane
     - 30 of 30
     - 19 of 20
     - 90 (control): the reset of ``u_regs.u_acc_sat_counter`` held at 0 in
       the condition of ``sgc_lane_requant.sv:109``, as at release 1.6
     - 86.7%, 85%
   * - codec
     - 29 of 30
     - 19 of 20
     - 19 and 105, as at release 1.6
     - 90%, 95%
   * - top
     - 29 of 30
     - 20 of 20
     - 1, bit 31 of lane 2's ACC_SAT copy held at 0
       (``sgc_handshake.sv:46``), as at release 1.6
     - 90%, 85%

The first runs of the repaired RTL, before the repairs' benches were in the
draw's runs, left two new survivors in ``sgc_ring_hold.sv:32``: lane 3, the
hold expression inverted, and top 102, the release term held at 0. Sign-off
simulates from no random start state, so the random power-up runs could not
reach them there. The run ``reset_write`` of the lane's and the block's
directed benches reaches the state that matters from the ports, a SEED
request raised before the ring's reset acts and still raised when the core's
reset ends. In the release build's draws lane 3 is caught by the lane's
``reset_write`` and top 102 (in lane 1's copy) by the block's ``reset_write``
at 0.909 ns, and both, written by hand into a copy of ``rtl/`` outside the
repository, also fail it at 1.0 ns in the project's simulator. The lane's
figure by its locked bench alone fell from 90% to 86.7%, since the draw now
holds lines of the repairs, which only the directed runs reach.
