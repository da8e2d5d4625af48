Reset bypass seen as a crossing
===============================

The first crossing check of the lane, on the placed lane with the
synchronizers as written in ``sgc_reset_sync``, found the asynchronous reset
pin reaching registers all over the lane in ``func``::

   fail unlisted/func: 462 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
     u_ring_reset.u_sync.meta (ring_clk), rst_n (asynchronous) to u_regs.u_core_reset_sync.meta (ring_clk),
     rst_n (asynchronous) to u_residual.tail[1] (clk) and 7 more

The test bypass ``rst = test_mode ? !rst_n_pin : rst_q`` was synthesized as a
glitch-free multiplexer, an AO222 with the consensus term ``rst_n & !rst_q``.
With ``test_mode`` held low the other two terms settle, but the consensus term
still joins the pin to the reset of every register, so the check saw 327
paths from ``rst_n`` that the function never takes. Writing the multiplexer
with ``&&`` and ``||`` gave the same netlist, and so did synthesizing with
``test_mode`` timed.

The bypass is now two ``AO22x1`` cells instantiated in ``sgc_reset_sync``,
which synthesis keeps as written (``2780719``). ``rst_n`` then reaches only
the first stage of its synchronizer in ``func``, and the remaining crossings
are the handshakes and the core's reset as the ring node reads it. They are
listed in ``signoff/*.toml``, with the reset pins as an ``other`` scheme in
``shift``, where the bypass is in use.

.. list-table:: Crossings of the lane in ``func``
   :header-rows: 1

   * - item
     - before
     - after
   * - paths from ``rst_n`` to registers
     - 328
     - 1
   * - unlisted crossings
     - 462
     - 0
   * - endpoints under exceptions (``excepted_endpoints``)
     - 1,198
     - 542
   * - crossings check
     - fail
     - pass

The check was run on the lane only. The codec and the top have the same
synchronizer and the same entries, and are judged once their placed layouts
exist. The check does not judge whether the handshake data is stable when it
is loaded, which is left to the testbench.
