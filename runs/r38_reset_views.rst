r38: the reset pins in the top's constraints and Liberty views
==============================================================

``make check-views-timing`` failed on ``rst_n`` in run r29: the top's Liberty view read its setup 0.470 ns better
than flat timing at the slow corner, against a bound of 0.333 ns. The two described different relations. The
constraints bound ``rst_n`` and ``presetn`` as a pure delay from the pin (``set_max_delay -ignore_clock_latency``,
hold cut), while the timing model turned those bounds into setup arcs against ``clk`` and ``pclk`` with the clock's
insertion delay in them (``rst_n`` to both clocks, ``presetn`` to ``pclk``). Neither relation is one that the chip
has to time. ``u_core_reset`` takes ``rst_n`` on the D pin of its first flop and resolves a change near an edge,
and ``rst_n`` clears ``u_apb_slave.u_alive_sync`` and ``presetn`` clears ``u_apb_reset`` at once, so at the pins
neither reset has a timing relation to a clock.

Change
------

- ``flow/hengelo_bf/views.tcl`` cuts both pins (``set_false_path -from``) before the timing model is written, so
  the views carry no arc for them. The three arc sets go, 361 become 358 at each corner, and every other arc stays
  as it was.
- ``constraints/hengelo_bf.sdc``, section RESETS, keeps the same four lines and says what they bound: a pure delay
  from each pin to its first synchronizer stages, one period of its domain, and no relation to a clock at the pin.
- ``make check-views-timing`` reads the views' pins. It compares every port group that has an arc, as before,
  leaves out each pin without one, and lists it with the reason from ``flow/hengelo_bf/views_without_arcs.toml``.
  A pin without an arc and without a reason fails, and so does a listed pin that has an arc or is not in the view.
  ``paddr[0]`` and ``paddr[1]``, which are not read and had no arc in r29 either, are listed too.
- ``doc/integration.rst`` (Resets) gives what the chip must keep at the two pins.

Rebuild
-------

The SDC changed, so ``make hengelo-handoff`` ran on a copy of the release build, on 3 cores in 3 minutes. Every
stage of the top ran again, from synthesis. The netlist, DEF, SPEF and database equal those of run r21 byte for
byte, and ``strmcmp`` finds the GDS equal (only the dates in its headers differ). The abstract and the hand-off
SDCs of both modes are unchanged.

``signoff run signoff/hengelo_bf.toml --only constrained,sdc,exceptions,crossings,slack -j 3`` on the release
layout (before) and on the rebuilt one (after):

=============================== ===================== =====================
Figure                          Before                After
=============================== ===================== =====================
setup slack, worst              +0.578 ns             +0.578 ns
hold slack, worst               +0.090 ns             +0.090 ns
timed endpoints                 26,114                26,114
exceptions, excepted endpoints  10, 352               10, 352
constrained, sdc, exceptions    19, 21, 3 items pass  19, 21, 3 items pass
crossings, slack                6, 48 items pass      6, 48 items pass
=============================== ===================== =====================

Views against flat timing
-------------------------

``make check-views-timing`` passes. Every group with an arc reads exactly as in run r29 (within 0.001 ns on the
functional ports and 0.030 ns on the scan ports). From ``runs/r38_view_timing.txt``:

.. code-block:: text

   paddr[0]  6  -, -  not read: every register is 32 bits wide and word aligned, ...
   paddr[1]  6  -, -  not read: every register is 32 bits wide and word aligned, ...
   presetn  6  19.636 (slow func), -  asynchronous at the pin: it clears u_apb_reset at once ...
   rst_n  6  5.895 (slow func), -  asynchronous at the pin: u_core_reset takes it on a D pin in clk ...
   PASS: 0 groups over the bound or timed on one side and pins without an arc unexplained, 0 reports unusable

``make views-timing-probe`` failed each of its bad views as it must, and passed: the raised ``pix_valid`` arc
(``slow func pix_valid ... -0.525 ... FAIL``), the port report cut short (``no end line``), and a view whose
``pix_valid`` lost its two timing groups (``slow func pix_valid: FAIL: no arc in the view and no listed reason``).
``scripts/check_views.tcl`` reads both levels' abstracts and views back at every corner.

``views_reset_arcs`` is closed in ``signoff/pending``.

Not run: a whole sign-off of the rebuilt top, and the partition, which did not change.
