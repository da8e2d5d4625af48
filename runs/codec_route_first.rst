Routed codec and its sign-off runs
==================================

The codec was carried from its placed layout to GDS and views with
``make final-codec views-codec`` on four threads, and judged with
``signoff run signoff/sgc_codec.toml``. Each back-end pass took three to nine
minutes, most of it in setup and hold repair at the clock tree and at global
routing. The whole sign-off run takes about twelve minutes.

Five faults were found and mended on the way. The last whole run, with
``--record``, gives SIGNOFF FAIL with 26 checks passed and ``rtl`` failed.
That fault lies between the RTL and synthesis.

.. list-table:: Sign-off items, first routed codec against the last layout
   :header-rows: 1

   * - item
     - first
     - last
   * - router markers
     - 2
     - 0
   * - ports that meet logic without a buffer
     - 1 (``dec_ready``)
     - 0
   * - setup slack, func at SS
     - +4.4 ps
     - +1.9 ps
   * - hold slack, func and shift at FF
     - -0.25 ps
     - +3.3 ps
   * - static drop, VDD and VSS
     - 1.24%, 1.16%
     - 0.60%, 0.56%
   * - registers whose next state differs from the RTL
     - 33
     - 33


Register file seam
------------------

The first route left two M4 spacing markers where the stacked register files
of the skid buffer abutted::

   Metal Spacing: inst:u_skid.g_part[0].u_ram.u_macro inst:u_skid.g_part[2].u_ram.u_macro
     bbox = (36.4580, 39.3760) - (44.6180, 39.4080) on Layer M4

The upper pair now stands four rows above the lower pair, as in the lane.


Port buffer
-----------

The electrical check failed on ``dec_ready``, which reaches an OR gate in
the decoder's output stage. The clock tree stage had put a buffer at the pin,
and setup repair took it out again on that tight input path. Port buffers are
now kept out of later repairs.


Scan inputs
-----------

Hold failed at FF on one end, and a later build failed setup at SS on
another::

   fail hold/func/FF: -0.000247 ns (at least 0), scan_in[3] to u_skid.out_data[79]$_DFF_P_/SI
   fail setup/func/SS: -0.000801 ns (at least 0), scan_in[0] to u_ingress.g_entry[2].stored[183]$_DFF_P_/SI

Each chain's first flop sees the scan input 750 ps after the mean clock at SS
and 10 ps before it at FF, with the 5% derates on both clock paths. That
window is narrower than one delay cell, and hold repair gave up on it
(RSZ-0064). A delay cell put in by hand cleared hold but broke setup by
14 ps. The ECO stage now first gives such an end's flop its SLVT or LVT twin,
whose setup and hold times are shorter, and only then tries single cells,
keeping 2 ps on both checks, because sign-off read these ends up to 1.2 ps
worse than the back end. The last build needed the SLVT twin on two flops.


IR drop
-------

::

   fail drop/VDD: 1.2369 % (at most 1), 8.66 mV at u_skid.g_part[3].u_ram.u_macro (66.398, 54.384)

The drop gathers at the register files, which take their supply on M4 bars
from the M5 straps that cross them. Halving the codec's M5 strap pitch to
2.7 um doubles those crossings and brought the drop to 0.60%.


Outline
-------

The codec reads 42.4% utilization in sign-off's placement figure, against its
46% target, because its RTL shrank after the outline was sized. A codec of
71.136 x 176.256 um was routed from the same flow in a separate build folder.
It routes with no overflow and no marker and reads 46.3%, and
``--only slack,placement,electrical,routing,ir,clocks`` passes on it (setup
+5.3 ps, hold +1.8 ps, drop 0.60%). The final runs are built on this shorter
outline, and the codec's whole run on it passes at 46.3% (:doc:`final_signoff`).

.. list-table:: Codec outline
   :header-rows: 1

   * - outline (um)
     - utilization
     - setup
     - hold
     - checks run
   * - 71.136 x 191.616
     - 42.4%
     - +1.9 ps
     - +3.3 ps
     - whole run
   * - 71.136 x 176.256
     - 46.3%
     - +5.3 ps
     - +1.8 ps
     - six checks


Open
----

``rtl`` fails on 33 registers of ``u_delta`` (``indexed_malformed`` and
``partial_over``). All 436 outputs, every clock, reset and macro input are
proved equal to the RTL, and ``equiv`` proves the final netlist equal to the
synthesized one, so the difference lies between the RTL and synthesis and is
not changed by the layout. Synthesis has since been changed for it, and the
codec's whole run on the new netlist was not made in this record.
