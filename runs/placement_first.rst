First placement of both levels
==============================

Both levels were placed at full size (``DESC_PER_BUCKET`` 10) through the flow's stages from the floorplan to detailed placement, with the scan flops swapped in but the chains not yet stitched.
Timing is at the slow corner with ideal clocks, the 3% setup uncertainty and the 5% derates of the constraints, on wires estimated from placement.
The slice met its clock, and the top missed it by 28.3 ps on the link from the slices into the crossbar.

Results
-------

========================  =============  ===============  ==================
Figure                    rtu_slice      rtu_top          rtu_top, X0 on all
========================  =============  ===============  ==================
WNS (ps)                  +9.4           -28.3            +27.7
TNS (ps)                  0.0            -499.0           0.0
Cells (taps aside)        28,698         97,878           98,305
Flops, of them scan       8,392 / 8,390  44,221 / 44,207  44,613 / 44,599
SLVT share                16.1%          8.5%             6.1%
Standard-cell area (um2)  5,287          21,982           22,102
Utilization               65.4%          19.3%            19.5%
Die (um)                  100.4 x 198.7  600.9 x 462.2    600.9 x 462.2
========================  =============  ===============  ==================

Utilization is standard-cell area over the core less the macros (the slices count as macros at the top).
The slice is 2.4 points above the 63% of its outline, because the outline is sized from the synthesized cells (flops at the size of their scan twins), before repair adds its buffers.
SLVT stays well below the 32% limit at both levels.

Slice
-----

The worst paths end in the configuration merge (``u_cfg.overall``, the overall parity of a descriptor written through the command register), in the syndrome registers of the checkers next to bank 1, and at the data pins of the range bank.

::

    Startpoint: u_cfg.op_data[59]$_DFF_P_
    Endpoint: u_cfg.overall$_DFF_P_
                     18.13    0.03  626.26 v u_cfg.overall$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           -23.92  635.68   library setup time
                                     9.42   slack (MET)

The figures above come from a rebuild of the same RTL and scripts, which gave the same netlist and the same summary as the first run.

Top
---

All of the worst endpoints were the crossbar's accept registers, fed from ``u_slice_2``.
The slice drives ``xreq_chan`` 141 ps after the clock, three repeaters carry it along the spine to 253 ps, and the first matching iteration then needs some 15 gates.

::

    0.00  680.00  680.00   clock clk (rise edge)
       1   10.48   80.88  141.26  141.26 v u_slice_2/xreq_chan[1] (rtu_slice)
       3   13.41   22.64   37.63  253.37 v rebuffer4321/Y (BUFx6f_ASAP7_75t_SL)
                   18.30    0.05  658.96 ^ u_xbar.accept_held[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          -28.89  630.71   library setup time
                                  -28.25   slack (VIOLATED)

Slices in columns 2 and 3 reached the matcher without a station, so the slice's output delay, the spine and the matcher fell into one cycle.
The fix was to register every slice's crossbar link (the X0 station for all columns), so that the matcher starts at a register.
It adds one cycle for slices 2, 3, 6 and 7 and brings the worst host-to-channel latency to 17 cycles, within the bound of 20.
After it the top met its clock with 27.7 ps to spare, and the worst paths moved into the completion router (``u_cpl_router.taken_held`` to ``second_info``) and the crossbar's output registers.

Open
----

- Hold was reported but not judged, since no clock tree is built yet.
- Routing, overflow and DRC were not run.
- The scan chains were not stitched, so every scan flop's ``SI`` pin was open.
- The slice's Liberty views, and so every slice arc at the top, come from the placed slice with ideal clocks and are estimates.
