Top clock tree
==============

The routed layouts of ``make signoff`` (clean clone of ``5e67651``, layout of ``e3cce86``) clocked the
slices' registers 34 to 48 ps ahead of the top's across the same slice pin, against the 30 ps of the plan.
The cause was traced, the slice clock pins were taken off the tree builder's tree onto a trunk of the project's own, and
routed the top again through the finishing stage on the views and flow of commit ``661527a`` (branch
``wip-topcts``). The slice was not rebuilt; only its timing views were written again.

Cause
-----

The tree builder balances a block's clock pin by the block's ``max_clock_tree_path`` arc, not by a latency
on the pin. The top's tree was built three times from the same placed database:

- as the flow does, the slice pins at 234 to 243 ps and the registers at 461.1 ps (SS, placed);
- with the view's arc moved 45 ps earlier, the gap between pins and registers closed by 33 ps;
- with ``set_clock_latency 100`` on the slice pins, the tree was the same to the buffer (5,680 buffers,
  ``Latency 236.5 - 489.7 ps``), and the builder reported ``CTS-0922 No skew on purpose: latencies set on
  pins or ports hide the tree from the timer``.

The view wrote that arc as the latest register (241 ps at SS). The registers' mean from the pin is
194.4 ps in the same session without a driving cell. The 218.6 ps of ``make sram-offset`` counts the
slice's own port driver (about 23 ps), which the flat run does not have: there the slices' means less the
routed pin arrivals give 195.6 ps. The routed top had its pins at 209 to 223 ps (balanced to 241 ps) and
its registers at 452 ps, so the slices ran about 45 ps early, as the flat run showed::

    top            44468     416.6     452.4     497.6      81.0
    u_slice_0       9020     388.6     404.7     445.4      56.8
    u_slice_7       9020     399.6     415.7     456.4      56.8

The builder's tree is also deep: 11 to 13 levels to the registers alone (``Latency 402.4 - 432.2 ps`` with the
slice pins off it), with fanouts of 2 to 5 above the clock gates. Of the 46,202 hold buffers, the chains of
33,271 end on a scan input (SI). With ideal clocks those paths have 15 to 20 ps of hold slack at FF, less
than the 8 ps uncertainty and 10 ps repair margin need once the neighbours' clock paths part.

Fix
---

- ``flow/views.tcl`` rewrites the ``max_clock_tree_path`` tables of the slice's views to the registers' mean
  insertion at each corner (rise 194.4 ps and fall 197.5 ps at SS at the first slew index), shifted alike at
  every input slew. The top's tree stage now depends on the views in the Makefile, since it reads them.
- ``flow/rtu_top.clock.tcl`` (sourced from ``flow/cts.tcl`` for the top) takes the slice pins off the
  builder's tree and builds their trunk from the root net: a leg repeater, an H-tree along the spine with a
  buffer at each branch point and one between the two pins of each column, all ``BUFx16f``, with a
  non-default rule of double width and spacing, kept on M6 and M7 by a hook. A delay stage at the root
  brings the pins to the registers' mean less the view's insertion (one ``BUFx4`` stage; pins 269.5 to
  270.5 ps against 265.8 ps, placed).
- Hand-built trunks to the register clusters of the east region were tried and given up: with
  ``-clk_nets`` the builder left the 960 clock gates' branches unbalanced (gated registers 448 ps against
  337 ps for the others), and without it, it built its own tree above a kept buffer and left the kept net
  unbuffered.

Results
-------

Flow figures are the stage reports; flat figures are ``make flat-timing`` on each layout with the slice's
SPEF. Cells are ``make final-figures`` (``scripts/cell_kinds.tcl``).

======================================  =======================  =======================
Figure                                  before (``e3cce86``)     after (``661527a``)
======================================  =======================  =======================
Top registers' mean insertion, SS / FF  452.4 / 293.7 ps         435.8 / 287.8 ps
Slice registers' means, SS              404.7 to 418.7 ps        430.1 to 441.7 ps
Slice clock pins, routed, SS            209 to 223 ps            231 to 243 ps
Boundary spread, SS / FF (plan 30)      65.9 / 44.6 ps           35.2 / 25.4 ps
Core skew, SS / FF (limit 120)          108.9 / 65.4 ps          84.3 / 61.6 ps
Flat setup at SS / hold at FF           -80.1 / +5.2 ps          +1.1 / +5.2 ps
Top setup / hold, finishing stage       +6.0 / +8.0 ps           +0.5 / +9.2 ps
Top setup / hold, sign-off slack        +2.2 / +8.1 ps           +0.0 / +8.6 ps
Top setup / hold, global route          -39.1 / +10.0 ps         -26.3 / +9.9 ps
Hold buffers: tree, global route, ECO   24,313 / 19,599 / 2,306  24,313 / 15,159 / 2,941
Logic                                   35,042                   35,132
Flops (all scan but the synchronizers)  44,613                   44,613
Clock buffers / clock gates             5,693 / 960              5,697 / 960
Hold buffers                            46,202                   42,421
Repeaters and repair buffers            32,132                   32,576
Taps / fill                             17,751 / 304,271         17,751 / 301,109
Placed cells without taps and fill      164,642                  161,399
======================================  =======================  =======================

The flat setup miss at SS is gone: the core reset into slices 7 and 3 now meets with 11.5 ps (it had missed
by 80.1 ps), and no ``host_rej_data`` output is among the ten worst endpoints of ``clk`` (each +5.3 ps or
more; it had missed by up to 14.3 ps). The flat worst is a host input register at +1.1 ps. At FF the top's
side of two slice ports still uses more than its hold share (26.8 ps on ``xreq_data``, 10.1 ps on
``xreq_valid``, from five ports and 49.1 ps), and at SS the top's side of most ports still uses more than
its setup share (up to 162.3 ps on ``rej_data``); flat slack is positive at every slice pin
(``slice_port_setup_slack_ps`` 11.5, ``slice_port_hold_slack_ps`` 50.4).

Open and unchecked
------------------

- The boundary spread meets the plan at FF and for slices 0, 1, 4 and 5 at SS (20.7 to 21.0 ps), but not for
  slices 2, 3, 6 and 7 (31.7 to 35.2 ps). The trunk's east half routes slower than its west half: the east
  branch buffer's output is 6 ps and its column buffers' 11 ps later than their west twins on extracted
  wires, where they were within 1 ps when placed. The wire is not the cause: both halves run 126.6 um on M6
  and 60.2 um on M7 to each column, within 4 um of each other. The likely cause, not yet confirmed, is
  coupling to the denser link buses in the east part of the spine. Listed as ``boundary_clock_spread``.
- The top's registers are clocked 16 ps earlier, far from the 394 ps that the trunk would allow: the
  register tree is still the builder's. Hold buffers at the tree stage are unchanged, since they pad scan
  paths between neighbours that the trunk does not touch.
- At the tree stage the setup repair was taken back (``RSZ-9487``), leaving -137.3 ps (the core reset into
  the bridge) for the global route's repair, which closed it. The routed setup of +0.5 ps (sign-off +0.0 ps)
  is less than before (+6.0 and +2.2 ps): still non-negative, but with nothing in hand.
- The first layout of the trunk (commit ``7ba4a61``) named each trunk net as its buffer. Sign-off's timer then
  took the nets' inner nodes for pins of the buffers (``STA-1652 ... pin clk_trunk_delay_1:22 not found``)
  and timed the trunk without wire, so the slice pins came 115 ps early and slack failed (setup -70.5 ps
  into ``u_slice_3/cfg_wdata``, hold -39.5 ps at FF out of ``u_slice_7/xreq_data``; electrical passed).
  The nets are now ``clknet_trunk_*``; the layout of ``661527a`` is otherwise the same, with the same flow
  and flat figures.
- ``signoff run signoff/rtu_top.toml -j 8 --only slack,electrical,clocks`` on the layout of ``661527a``:
  slack passed (48 of 48 items) and electrical passed (13 of 13). Setup is +0.0 ps at SS (``host_req_data``
  into a host input register, ``gen_host[2].u_h0``), against +2.2 ps on the layout of ``e3cce86``, and
  hold +8.6 ps at FF. The clocks check had not finished after 50 minutes, while another project's sign-off
  run shared the machine, and was stopped: it is not judged here.
- The whole sign-off of the top, the other own checks and CI were not run on this layout.
