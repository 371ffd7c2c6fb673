SRAM clock offset
=================

The slice's SRAM clock pins are meant to be clocked ahead of its registers by a planned offset. In the
routed slice of commit ``c692591`` they were ahead, but by anything from 23 to 109 ps, and the miss
stood in ``signoff/pending`` as ``sram_clock_offset``. This record covers the branches that replace
that scheme and the check that now holds the slice to the plan. The offsets and their derivation are
in ``doc/spec.rst`` (Clocking).

Cause
-----

The clock tree stage kept each SRAM clock pin off the tree and then hung it on the net that feeds the
nearest ungated leaf buffer. The offset was therefore whatever one leaf buffer of that part of the tree
gave, and the SRAM pin and its wire changed the load of the buffer driving the net (sized up to the
strongest clock buffer for that reason). Banks near the tree's early branches came out far ahead:
bucket bank 5 by 108.9 ps and bank 2 by 37.8 ps, although all six read at one address in one stage.
Nothing in the flow named a target, so nothing could hold one.

Fix
---

* ``flow/rtu_slice.clock.tcl`` gives each bank class a branch of its own from the tree's root buffer:
  a delay chain, a class driver in the middle of the class and a leaf buffer beside each SRAM clock
  pin. After the register tree is built, the chain is grown and the last chain buffer, the class
  driver and each leaf are sized on placement estimates until every bank arrives its class's offset
  ahead of the registers' mean at SS. The clock tree stage sources the file for the slice only.
* The plan is 30 ps for both classes (``sram_clock_classes`` in ``flow/rtu_slice.cfg.tcl``), with a
  tolerance of 10 ps on the routed slice.
* ``make sram-offset`` now fails when a bank is outside its class's plan by more than the tolerance,
  and ``make sram-offset-fault`` moves the first bucket bank's clock pin onto the latest register leaf
  net in the check's own session, where the check must fail.

A first trial started each chain at the clock port, the nearest point of the root net to the range
and bitmap banks. On extracted wires that class then stood 36.6 to 38.7 ps ahead, 8 ps more than at
the clock tree stage, because the register tree's wires come out slower than their estimates while a
chain of cells does not. Starting both chains at the root buffer, so that each branch runs its wire
from the tree's own start, brought the class to 31.2 to 33.6 ps.

The first quick sign-off of the routed result failed setup by 25.5 ps, into bucket bank 0's write
data from ``u_cfg.state[0]``. Sign-off had timed the bank's clock 55 ps earlier than the flow, because
its parasitics had lost the branches' wire (5.0 fF on the bucket driver's net against 48.6 fF in the
flow's SPEF), with warnings such as::

    [WARNING STA-1652] .../parasitics/SS.spef line 150186, pin sram_clock_bucket_driver:71 not found.

Each branch net carried its driving buffer's name, and the parasitics read the net's nodes as that
instance's pins. The nets are now ``sram_clknet_*`` and the buffers ``sram_clkbuf_*``, and the layout
is otherwise the same.

Reports
-------

Clock tree stage (``logs/8_cts.log``, build of ``316dce5``)::

    sram clock bucket: 6 banks, 2 chain buffers, 27.7 to 29.6 ps ahead of the registers' mean 208.6 ps (plan 30)
    sram clock table: 4 banks, 2 chain buffers, 27.9 to 30.7 ps ahead of the registers' mean 208.6 ps (plan 30)

``make sram-offset`` on the routed slice of the same build::

    FIGURE register_clock_mean_ps 211.8 over 9020 registers at SS
    FIGURE sram_clock_ps u_bucket_bank.g_bank[5].u_sram.u_ram      182.7  ahead by   29.1  (bucket, plan 30)
    FIGURE sram_clock_ps u_range_bank.u_range_high.u_ram           178.2  ahead by   33.6  (table, plan 30)
    SRAM CLOCK OFFSET PASS

``make sram-offset-fault``::

    FAULT late_leaf: u_bucket_bank.g_bank[0].u_sram.u_ram clock pin moved to clknet_leaf_2__10821_, which reaches u_cfg.op_code[3]$_DFF_P_/CLK at 232.4 ps
    FAIL bucket u_bucket_bank.g_bank[0].u_sram.u_ram ahead by -59.7 ps, plan 30 +/- 10 ps
    SRAM CLOCK OFFSET FAIL (1 banks)

Sign-off of slack, electrical and clocks on the routed slice::

    PASS  electrical   13 of 13 items passed, 172 s
    PASS  slack        42 of 42 items passed, 172 s
    PASS  clocks       10 of 10 items passed, 355 s
    figures: period_ns=0.68 setup_slack_ns=0.011153 hold_slack_ns=0.004714

Before and after
----------------

Offsets are ahead of the registers' mean at SS on the final SPEF (``make sram-offset``). Before is the
routed slice of ``c692591`` (built at eight threads), after the one of ``316dce5`` (four threads). Timing
is the flow's own: setup at SS and hold at FF.

=========================  ===========  ===========
Figure                     ``c692591``  ``316dce5``
=========================  ===========  ===========
registers' mean arrival    218.6 ps     211.8 ps
bucket bank 0              75.3 ps      27.8 ps
bucket bank 1              96.1 ps      28.1 ps
bucket bank 2              37.8 ps      28.6 ps
bucket bank 3              75.6 ps      28.2 ps
bucket bank 4              93.7 ps      29.0 ps
bucket bank 5              108.9 ps     29.1 ps
range low                  23.1 ps      31.3 ps
range high                 27.7 ps      33.6 ps
bitmap low                 28.8 ps      33.2 ps
bitmap high                30.9 ps      31.2 ps
clock tree stage           +14.8, +2.2  +2.3, +6.1
global route               +5.9, +1.9   -9.3, +3.5
finished (extracted)       +5.3, +5.2   +4.0, +5.2
=========================  ===========  ===========

The SRAM paths on the routed slice (worst slack by bank, SS): the bucket banks' inputs 8.2 to 34.7 ps
(5.5 to 24.8 before), their read paths 253 ps or more; the range low bank's read path 32.2 ps (12.8
before) and its inputs 55.7 ps (20.5 before). Hold into the SRAM inputs at FF is 25.4 ps or more.
At FF the banks stand 16 to 22 ps ahead.

What failed or went unchecked
-----------------------------

* Global route ended at -9.3 ps (TNS -14.5 ps) on ``u_translate.s9_reject`` to ``u_epoch_count.total[9]``,
  a path with no SRAM on it; the routed repair closed it. Detailed routing was started with that
  figure because the trial through routing had already finished at +4.0 ps.
* Sign-off was run on slack, electrical and clocks only (``--only slack,electrical,clocks``, four
  jobs): all three pass on the layout of ``316dce5``, with setup +11.2 ps (func, SS), hold +4.7 ps
  (FF), port-register skew 21.9 ps and clock-pin slew 35.4 ps. The same run on the layout with the
  shared names failed setup by 25.5 ps, as described above. The whole sign-off, ``make signoff``, the
  flat timing and the top's layout on the new slice views were not run.
* The tuning reads placement estimates only. The change to extraction moved the classes by up to
  5 ps here, and nothing but the routed check bounds it on another layout.
