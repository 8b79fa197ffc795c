Run r21: release build of release 1.3
=====================================

Run r21 is the release build of release 1.3. It ran ``make signoff-record`` in a clean checkout of 453bf7c with an
empty build folder: r19's database and views, the wraps ECO's database of run r20 and its views, and the sign-off,
own checks, views checks, reports, hand-off folder and four-state simulation of all four configurations, then
``signoff run --release`` of each configuration. Before it, the sign-off's ``rtl`` check was run again on r20's
ECO database, and the cause of its failure was found.

The rtl check on the ECO's database
-----------------------------------

In run r20 the ``rtl`` check failed on the ECO's database in both ECO configurations, with 57 registers of the
tap fetch, sequencer, store and broadcast units unpaired, and it was listed as a fault of the command. Run again
with sign-off 1.6d on the same database, it gave the same result. The check was then run with ``--only rtl`` on
other pairs of RTL and netlist, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - RTL
     - Netlist judged
     - Result
   * - release 1.2's
     - r19's routed database
     - pass: 18,278 points, all proved but ``u_ingress.load_last_pixel[3]``, which rests on the random runs
   * - release 1.2's
     - release 1.2's synthesis
     - pass
   * - patched
     - synthesis of the patched RTL
     - pass: 16,410 points, all proved but ``u_ingress.load_last_pixel[3]``
   * - patched
     - the ECO's database (r20)
     - fail: 57 registers unpaired, and 12 ingress check registers undecided
   * - patched
     - the ECO's database after the edit stage, before repair
     - fail: the same 57 registers
   * - release 1.2's
     - the ECO's database
     - fail: the 8 changed outputs ``out_tdata[55:48]`` and 65 registers, the same 57 among them
   * - patched
     - r19's routed database
     - fail: the 8 changed outputs and 112 registers, 55 of the 57 among them

So the check fails on the 57 registers whenever release 1.2's gates outside the egress meet the patched egress,
in either direction, and the failure comes with the edit itself, not with the repair or routing. Its list of
points not proved names, among the registers without a partner, ``u_tap_fetch.header_index`` and
``u_tap_fetch.header_read_ptr`` of the RTL, and ``u_tap_fetch._6001_`` of the netlist. That flip-flop has no name
in the RTL: release 1.2's synthesis made it as a copy of ``header_read_ptr``, with the same D input (net
``_1086_`` of ``1_2_yosys.v``). The check's advice is to keep such registers' names or to list them under
``[[retimed]]``. With one RTL register listed at a time, in the configuration of the 1.1 GHz grade:

.. list-table::
   :header-rows: 1

   * - Listed under ``[[retimed]]``
     - Result
   * - the four broadcast ``tag_w[0]`` bits
     - fail, the same 57 registers
   * - ``load_value[17]`` and ``load_value[18]``
     - fail, the same 57 registers
   * - ``u_tap_fetch.header_index[0]``
     - pass, 69 of 16,397 points on the random runs, and 31 sequencer registers never changed in them
   * - ``u_tap_fetch.header_read_ptr``
     - pass, 37 of 16,403 points on the random runs: the stores' ``load_value_s`` bits 17 to 19 (24), twelve
       ingress check registers and ``pair[0].u_broadcast.tag_w``

``signoff/mct_wraps_common.toml`` lists ``u_tap_fetch.header_read_ptr``, the register that synthesis cloned, and
``signoff/pending`` holds no row. Release 1.2's configurations are unchanged and still prove every point but one.

Sign-off
--------

``make signoff-record`` took 124 minutes on 15 cores. It rebuilt r19's database and views and the ECO's database
and views: both ``.odb`` files equal run r20's byte for byte, and the two GDS files differ from r20's only in the
time stamps of their library and structure records (930 bytes, same size). ``rebuilt`` found the views equal to
the committed ``views/`` and ``views/wraps/``.

.. code-block:: text

   SIGNOFF PASS mct: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mct_1100: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mct_wraps: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mct_1100_wraps: 31 passed; not applicable: antenna, levels, record
   signoff: PASS mct mct_1100 mct_wraps mct_1100_wraps, own checks, views checks, reports, hand-off folders,
   four-state simulations and the ECO's egress proof

``signoff run --release`` of each configuration, into its own folder on the same build, at the same commit:

.. code-block:: text

   SIGNOFF PASS mct: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mct_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mct_wraps: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mct_1100_wraps: 32 passed; not applicable: antenna, levels

The ``rtl`` check of the ECO's configurations:

.. code-block:: text

   registers: 5051 of 5088 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 37 of 16403 compare points rest on 20000 random cycles (pair[0].u_store_a.load_value_s[17], ...)

Release 1.2's configurations prove 5,690 of 5,691 registers, with 1 of 18,278 points on the random runs.

The figures equal run r20's: ``[frozen]`` counts 98 cells added, 32 removed, 0 resized, 0 moved and 424 nets
routed again, with ports, pins, pin order, outline, placement, clock tree and netlist unchanged but for the listed
exceptions. Setup at SS is +139.5 ps at 1.0 GHz and +48.5 ps at 1.1 GHz, hold +2.2 ps at FF (r19: +139.1, +48.1
and +2.1 ps), with 4,972.3 um2 of cells. Static IR drop is 1.39% at 1.0 GHz and 1.52% at 1.1 GHz, and power on the
workload 86.5 mW and 95.0 mW (estimates), as in r19. The own clock report gives insertion of 279.7, 209.7 and
171.2 ps at SS, TT and FF over 5,091 clock pins, r19's 5,083 and the eight count flip-flops. The SLVT share is
22.4%, every chain shifts, and the hold report now counts 889 hold buffers, 6 of them functional (r19: 888 and 5),
the ECO's ``wraps_hold_0`` among them. The hand-off folder ``build/flow/handoff_wraps`` says that both sign-offs
passed on its database and GDS.

What was not run
----------------

No flow stage was changed, so no new layout was made. The own timing reports, ``make endpoints``, ``make
hold-stages``, ``make scan-links`` and ``make memory-inputs`` were not run on the ECO's database in this build
beyond what ``make signoff-record`` runs (the timing reports, the accumulate-loop table and the hold report of each
grade).
