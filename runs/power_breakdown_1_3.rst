Power breakdown of release 1.3
==============================

The figures below come from the sign-off runs of the release 1.3 build, a
clean clone of bb6e2ec built into an empty folder (:doc:`release_1_3`), read
unchanged by ``make power-breakdown`` (``scripts/power_breakdown.py``) with
its output folder set apart from that build. Sign-off runs the workload on
the final netlist at the typical corner in functional mode, and counts each
memory at its Liberty power plus the specification's estimate for it, and
each partition at the top at its own run's power.

The script splits the per-instance power of ``power/instances.tsv`` by unit,
as the RTL hierarchy names the instances. Cells added by the layout (repair,
hold, port, scan and slew buffers) go to the units that their output drives,
and else to the units that drive them. Clock buffers, inverters and clock
gates are shared among the units by the capacitance of the clock pins below
them, except the top's trunk buffers, which are the trunks' own. The clock
pin of a register counts at its Liberty clock-pin tables, at the pin's toggle
density and the duties of its data, scan and output pins, at a clock slew of
30 ps. On the lane's flops whose outputs never toggle this is within 0.4% of
their whole power for SDFHx1 in RVT, 1.5% in LVT and 5% for the few x4 SLVT
flops. The rest of each register is data logic. A memory's clock pin is
split from its Liberty power the same way. Cells that no unit reaches (spare
cells, reset synchronizers) stand in the row "other". The script fails when
a report, figure or file is missing or a line cannot be read, or when the
rows differ from sign-off's total by more than 0.5%. Every level and the
block add up to sign-off's total within 0.001 mW.

Sign-off figures
----------------

.. table:: Power on the workload, mW (release 1.3, typical corner)

   =========  =======  ========  =========  =======  =====  ==========  =============  =======  ==========  ===========
   level      total    internal  switching  leakage  clock  sequential  combinational  macro    of which    of which
                                                                                                adders      Liberty
   =========  =======  ========  =========  =======  =====  ==========  =============  =======  ==========  ===========
   sgc_lane    38.697    19.916      2.987    0.795  1.412       3.043          2.168   32.075      15.000       17.075
   sgc_codec   32.301    26.027      2.537    0.537  1.724       3.609          1.724   25.244       3.200       22.044
   sgc_top    197.021     7.613      1.375    0.142  1.104       1.561          0.955  193.400       0.800        5.509
   =========  =======  ========  =========  =======  =====  ==========  =============  =======  ==========  ===========

The top's macro figure holds the four lanes and the codec at their runs'
totals (187.089 mW) and the tracker memory (6.309 mW).

.. table:: The block by kind of power, mW

   ============================  =======  =====
   part                          mW       share
   ============================  =======  =====
   memory clock pins              91.457  46.4%
   memory adders (specification)  64.000  32.5%
   data logic                     16.202   8.2%
   register clock pins            12.491   6.3%
   clock tree and gates            8.474   4.3%
   memory access and leakage       4.396   2.2%
   total                         197.021
   ============================  =======  =====

The memories' clock pins spend nearly half of the block, more than all the
logic together. Of the 133.0 mW that the design can move, they hold 91.5 mW.

Units
-----

.. table:: Lane, mW (one copy)

   ===================  =====  ========  ==========  =====  ==========  ==========  ======  ======
   unit                 flops  clk pins  clk tree    data   mem clock   mem other   adder   total
   ===================  =====  ========  ==========  =====  ==========  ==========  ======  ======
   input stage            161     0.143       0.070  0.043                                   0.256
   issue                  507     0.330       0.198  0.486                                   1.014
   accumulate pipeline    574     0.453       0.388  1.752      10.760       0.672  12.000  26.024
   requantizer           1857     0.371       0.232  0.595                                   1.198
   residual path         2541     0.467       0.330  0.150       5.380       0.264   3.000   9.590
   output                 147     0.010       0.009  0.026                                   0.045
   ring node              469     0.339       0.156  0.012                                   0.507
   other                   32     0.034       0.030  0.000                                   0.064
   ===================  =====  ========  ==========  =====  ==========  ==========  ======  ======

.. table:: Codec, mW

   ====================  =====  ========  ==========  =====  ==========  ==========  =====  ======
   unit                  flops  clk pins  clk tree    data   mem clock   mem other   adder  total
   ====================  =====  ========  ==========  =====  ==========  ==========  =====  ======
   ingress                1029     0.065       0.061  0.177                                  0.302
   parser and aligner      867     0.984       0.548  1.403                                  2.935
   delta prefix-sum        708     0.803       0.332  0.382                                  1.517
   scatter and output      476     0.353       0.184  0.392                                  0.929
   skid buffer             800     0.059       0.273  0.058      21.520       0.524  3.200  25.633
   encoder                1094     0.069       0.069  0.132                                  0.269
   packer                  526     0.044       0.047  0.109                                  0.200
   ring node               341     0.268       0.171  0.013                                  0.451
   other                    24     0.025       0.039  0.000                                  0.064
   ====================  =====  ========  ==========  =====  ==========  ==========  =====  ======

.. table:: Top's own cells, mW

   ======================  =====  ========  ==========  =====  ==========  ==========  =====  =====
   unit                    flops  clk pins  clk tree    data   mem clock   mem other   adder  total
   ======================  =====  ========  ==========  =====  ==========  ==========  =====  =====
   ingress                    71     0.023       0.020  0.143                                 0.185
   dispatch                  988     0.070       0.097  0.670                                 0.837
   collect                   692     0.031       0.070  0.036                                 0.138
   hub                       596     0.450       0.240  0.014                                 0.704
   tracker                   403     0.435       0.279  0.125       5.380       0.129  0.800  7.148
   egress                     18     0.022       0.014  0.011                                 0.047
   channel pipeline flops   1913     0.187       0.227  0.256                                 0.670
   clock trunks                0     0.000       0.144  0.000                                 0.144
   other                      14     0.016       0.012  0.028                                 0.056
   ======================  =====  ========  ==========  =====  ==========  ==========  =====  =====

The codec's aligner (``u_aligner``) counts with the parser and its decoded
output stage (``u_decout``) with the scatter. The top's channel pipeline
flops are its registers placed outside the hub, mostly of the dispatch and
collect queues that face lanes 0 and 3. Their clock pins, tree share and
data part leave the dispatch and collect rows.

Largest consumers
-----------------

The memory adders (64.0 mW) are the specification's and are left out.
Activities are those of ``activity/activity.tcl`` of each level's run.

.. table:: Ten largest consumers of the block

   ====  ==========================================  ======  =====
   rank  group                                       mW      share
   ====  ==========================================  ======  =====
   1     lane accumulator memory clock pins x4       43.038  21.8%
   2     codec skid register file clock pins         21.520  10.9%
   3     lane residual memory clock pins x4          21.519  10.9%
   4     lane accumulate pipeline data logic x4       7.006   3.6%
   5     top tracker register file clock pins         5.380   2.7%
   6     lane accumulator memory access x4            2.688   1.4%
   7     lane requantizer data logic x4               2.381   1.2%
   8     lane issue data logic x4                     1.944   1.0%
   9     lane residual path register clock pins x4    1.867   0.9%
   10    lane accumulate pipeline clock pins x4       1.812   0.9%
   ====  ==========================================  ======  =====

1. The 16 accumulator memories (fakeram7_64x256) take 1.345 pJ at every
   edge of ``clk``, whatever ``ce_in`` is. Their clock is taken from a leaf
   of the register tree through ``clkbuf_memory`` with no gate, and toggles
   every cycle
   (2.0e9 per s), while ``ce_in`` is high in 31.0% of cycles and ``we_in``
   in 15.5%. A clock gate on ``ce`` ahead of each memory would leave about
   69% of this power, 29.7 mW, unspent.
2. The four skid register files (fakeregfile_64x64) are clocked every cycle,
   while ``ren_in`` and ``wen_in`` are high in 3.5% of cycles, since the
   skid buffer only fills under egress backpressure. Gating would leave
   about 20.8 mW unspent.
3. The eight residual memories (fakeram_256x64) have the same ungated clock,
   with ``ce_in`` high in 24.8% of cycles (``we_in`` 16.0%): about 16.2 mW.
4. The accumulate pipeline's data logic is the eight 32-bit saturating adders
   (``g_add``), the operand multiplexer over the four memories' read words
   and the residual shifter (``g_raise``), and the repair buffers that drive
   the memories' write data (``rebuffer*``, 0.42 mW of their 0.61 mW in each
   lane drive ``wd_in`` pins).
   Its stage registers are gated by ``s1_data`` and ``s2_data`` (high in 70.9%
   of cycles), and their outputs toggle in 15% to 17% of cycles, so most of
   this is the work itself. The buffers are the part to size down.
5. The tracker register file (fakeregfile_128x64) has two clock pins
   (``rclk``, ``wclk``) clocked every cycle, while its ``ren_in`` and
   ``wen_in`` stand high in 45.4% of cycles and change only 3.9e5 times
   per s. The enables are held high through long stretches rather than in
   the cycles of an access, so gating by them alone recovers at most about
   2.9 mW, and more once the enables follow the accesses.
6. Each accumulator memory's write data (``wd_in``) toggles in about 16.6%
   of cycles in each of the four memories, which share one write bus
   (``acc_wdata``) while only the addressed word is written. The access
   power per toggle is small (0.013 pJ), so this stays under 1 mW.
7. The requantizer's data logic is spread over the rounding, error and
   narrowing lines, whose registers are gated (``u_line_gate`` enabled in
   8.9% of cycles, the rounded words in 2.2%). Its random source
   (``u_random``, 98 flops) is clocked in every cycle through hold
   multiplexers, while its outputs change in 0.7% of cycles (0.12 mW per
   lane).
8. The issue's data logic is the aligner shifter (``g_align``) and the
   contribution path behind ``u_contribution_gate`` (enabled in 70.9% of
   cycles). ``s1_values`` (32 flops, enable flops kept as hold multiplexers)
   is clocked in every cycle.
9. The residual path holds 256 exponent flops (``exponent[N][N]``), 64
   ``pending`` flops and 24 ``entry_slot`` flops mapped as enable flops with
   a hold multiplexer. They are clocked in every cycle, and their outputs
   change in fewer than 0.1% of cycles: 0.31 mW per lane for the exponents
   alone. Their 2,048 entry flops are gated well (``u_word_gate``, enabled in
   0.55% of cycles).
10. The accumulate pipeline's 512 operand and sum flops are clocked on every
    valid beat (70.9% of cycles), and are needed then. Their clock pins go
    down only with fewer flops or a cheaper flop.

Leakage at the slow corner
--------------------------

One power run a level with ``[power] corner`` set to SS
(``signoff/power_ss/``, ``--only power``), on the same release 1.3 build,
gives the leakage below as information. The memories' models have one
corner, so their leakage is the same figure at both.

.. table:: Leakage, mW

   =========  ======  ======  ====================  =================
   level      TT      SS      of which memories     cells at TT / SS
   =========  ======  ======  ====================  =================
   sgc_lane    0.795   0.940  0.773                 0.022 / 0.167
   sgc_codec   0.537   0.687  0.516                 0.022 / 0.171
   sgc_top     0.142   0.237  0.129                 0.013 / 0.109
   block       3.859   4.684  3.737                 0.122 / 0.947
   =========  ======  ======  ====================  =================

The block's row adds the top's own cells, four lanes and the codec. The
top's run at SS counts the partitions at their typical runs' power, as its
configuration names them, so only its own leakage is read from it. The
cells leak about 7.8 times more at SS, but the memories' leakage, which the
models give at one corner, is 80% of the block's leakage even there.

What was not done
-----------------

The clock slew of 30 ps at which the clock-pin tables are read is one value
for every register, not each pin's own. Glitches are not counted, as in
sign-off. The gains named above are estimates from the duties, and no change
was built or measured here.
