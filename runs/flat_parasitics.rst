Flat timing with the parasitics of both levels joined
=====================================================

Every net through a partition pin has two extracted parts: the partition's
wire from its driver or loads to the port, and the top's wire from the
partition pin through the channels. A lane's ``lo_data[0]`` is typical. Its
driver sits beside the lane's east edge, so the lane's part is 0.364 fF, and
the top's part up the channel to the hub is 7.750 fF. The flat check read each
level's file, the partitions' under their instance paths, and allowed the
timer's warning about loads not joined to their drivers on any net. This run
measures what the timer made of the two parts, and replaces the separate
reads with one file in which the parts are joined.

All figures come from the final databases of a clean build of commit
a12f8ac, timed by the checks of this change, with the original scripts kept
aside for the figures before.

Annotation before the change
----------------------------

Read level by level, 193 drivers had no parasitics and none had them in
part. All 193 drive nets without a load: unused carry and sum outputs of
adders in every partition and in the hub, 16 unused read data bits of the
tracker's register file, one leaf clock buffer without sinks in each lane and
two in the codec, and the unused early bypass output of each ring reset
synchronizer. None of them is on a partition pin. The warning that the check
allowed did not occur in any of the four sessions.

The timer treats the top's net and the partition's port net as one net.
``report_net`` gives the same driver, load and 8.114 fF of wire for ``_0195_``
and for ``u_lane0/lo_data[0]``, the sum of the two parts, and a path through
the pin names the top's net and shows its wire delay at the hub's load:

.. code-block:: text

      8.6  110.7   60.9  553.7 ^ u_lane0/u_output._0319_/Y (INVx1_ASAP7_75t_L)
                                 _0195_ (net)
          111.1    4.1  557.7 ^ rebuffer408/A (BUFx2_ASAP7_75t_SL)

The setup slack of all 77,638 endpoints at SS was the same, within 0.001 ps,
with the joined file below, so the figures before were right. The weakness
lay in what the read did not show. With the top's part of ``_0195_`` taken out
of the top's file, the session gave no warning and no bare driver, timed the
net on the lane's 0.364 fF (17.7 ps for the driver, no wire delay), and the
path came out 56.5 ps better. With the lane's part taken out instead, it was
equally silent.

OpenSTA 3.1, reading the same files, depends on their order. With the top's
file first it joined the parts, with the same 8.114 fF on ``_0195_``, and every
setup endpoint came within 1.4 ps of its own reading of the joined file. With
the partitions' files first, every one of the 2,292 nets through a partition
pin was annotated in part, ``_0195_`` had no wire, and 3,951 setup endpoints
came out more than 1 ps better, by up to 110.6 ps
(``u_codec/u_ingress.g_entry[3].stored[155]``). On a small hand-written case
with a feedthrough and a net into two partitions, OpenSTA left two drivers in
part even with the top's file first.

Fix
---

``checks/merge_spef.py`` joins the top's file and each partition's file into
one flat file. Each net that reaches a partition pin becomes one network
under the name that the timer looks up for its driver (the net of the highest
level, and of those the least name), with the top's partition pin node and
the partition's port node made one internal node. Partition names and
internal nodes take the instance path in front, name map indices are shifted
per file, and couplings follow their nodes. The script stops on a partition
pin without its port net, a port net without a net at the top, a joined net
without exactly one driver, or a line it cannot parse.

.. code-block:: text

   merge_spef: 182314 nets read, 2292 boundary nets joined from 4584 parts, 180022 nets written
   merge_spef: 0 partition ports with no net at the top, 0 partition pins of the top with no port net
     in the partition, 0 boundary nets with other than one driver

The flat timing and the flat clock tree sessions read this one file. The
allowance for loads not joined to their drivers is removed, so that warning
and the warning of nets without parasitics now stop the session. After the
constraints are read, ``checks/load_design.tcl`` also lists every driver
without parasitics and stops if one of them has a load or if a driver has
parasitics in part. The flat reports now open with the annotation, the
boundary nets of each partition and their mean wire, and the worst slack
through each partition's data pins in each direction. They give the two worst
paths into and out of each partition, and at FF the five worst each way of
the nearest lane (the one with the least wire on its boundary nets), with
clock paths and the wire delay at every load pin.

Results
-------

.. list-table:: Flat timing, worst slack in ps, before and after
   :header-rows: 1

   * - mode and check
     - before
     - after
     - endpoints
   * - ``func``, setup at SS
     - +45.3
     - +45.3
     - 77,638
   * - ``func``, hold at FF
     - +12.4
     - +12.4
     - 76,819
   * - ``shift``, setup at SS
     - +726.3
     - +726.3
     - 104,929
   * - ``shift``, hold at FF
     - +12.4
     - +12.4
     - 104,129

No endpoint fails in either mode. The flat clock insertion and skew of the
clock check are also unchanged. Each partition's data pins, with the mean
wire of their nets:

.. list-table:: Worst slack through each partition's data pins, in ps
   :header-rows: 1

   * - partition
     - nets
     - mean wire
     - setup in
     - setup out
     - hold in
     - hold out
   * - ``u_codec``
     - 874
     - 4.86 fF
     - +120.6
     - +194.6
     - +30.6
     - +59.1
   * - ``u_lane0``
     - 352
     - 5.96 fF
     - +231.4
     - +170.9
     - +61.8
     - +79.9
   * - ``u_lane1``
     - 352
     - 6.01 fF
     - +149.1
     - +159.9
     - +68.8
     - +60.1
   * - ``u_lane2``
     - 352
     - 5.41 fF
     - +161.4
     - +156.3
     - +64.9
     - +51.3
   * - ``u_lane3``
     - 352
     - 6.00 fF
     - +196.4
     - +195.6
     - +55.6
     - +58.5

Setup is in ``func`` at SS and hold at FF, the same in both modes. The
nearest lane is ``u_lane2``, beside the hub. Its worst boundary hold path
at FF runs from its ``lo_slot`` register into the hub's collect queue:

.. code-block:: text

   51.3  u_lane2/u_output.lo_slot[3]$_DFF_P_/QN -> u_hub.u_collect.g_lane[2].entry_even[141]$_DFF_P_/D
     1    2.7   16.1    9.6  257.9 v u_lane2/u_output._0304_/Y (INVx1_ASAP7_75t_L)
                                     _0664_ (net)
                16.2    0.7  258.7 v rebuffer855/A (BUFx3_ASAP7_75t_R)
     2   10.1   23.7   19.1  277.8 v rebuffer855/Y (BUFx3_ASAP7_75t_R)
                                     net855 (net)
                33.7    7.8  285.6 v u_hub.u_collect.g_lane[2].entry_even[141]$_DFF_P_/D

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - damaged input
     - outcome
   * - lane file without the net of ``lo_data[0]``
     - the merge stops: four partition pins of the top with no port net in
       the partition, ``u_lane0/lo_data[0]`` to ``u_lane3/lo_data[0]``
   * - joined file without ``_0195_``
     - the flat session stops on reading the constraints: one net without
       parasitics
   * - the same, in a scratch copy of ``load_design.tcl`` that lets that
       warning pass
     - the annotation check stops: 1 loaded net without parasitics
       (``u_lane0/u_output._0319_/Y``)
   * - the original scripts, with the top's or the lane's part of ``_0195_``
       taken out
     - pass, without a warning (the weakness above)

Not checked
-----------

Hold at SS and setup at FF are not part of the flat check. The merge ran on
this one build and on small hand-written cases. Files with units other than
the top's are scaled but were not tried, and files with other delimiters are
refused. The timer counts coupling capacitance to ground, so the flat figures
carry no crosstalk. The OpenSTA sessions read the constraints without the
flat check's reset bounds and memory derates, so only their endpoint to
endpoint differences are quoted. A partition port left open at the top would
stop the merge, and none is. The clock check of each level alone reads that
level's own file and is unchanged. Whatever the files, OpenSTA and the timer
differ by more than 5 ps at 2,836 endpoints, by up to 46 ps at the scan
outputs. That difference between the two timers was not followed.
