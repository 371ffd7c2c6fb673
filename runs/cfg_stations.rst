Column configuration stations
=============================

This was the third attempt at the slice port budgets, after two passes that re-derived the split of the
period between the levels. It was not merged: the stations cost the crossbar more than 100 ps of setup
in every layout built, for a reason not yet found. Its RTL, floorplan, bus plan and specification
changes are kept on the branch ``wip-cfgbus`` (commits ``77d4314`` to ``31f09ed``), and the figures
below come from its builds.

Flat timing of the layout of ``2cb9802`` left the top's side of most configuration ports short of the
slices' port shares. One configuration station in the middle of the spine drove all eight slices, and
its reverse side merged all eight slices' read data through an eight-way OR, so the hops to slices 0, 3,
4 and 7 ran about 240 um with a fanout tree or a merge at one end. Two earlier passes moved the split of
the period between the levels and could not close these ports, because the two sides' worst pins
together needed more than the period.

One configuration station per slice column was added (``gen_column[c].u_cfg_column``, an
``rtu_bus_station``) in the middle of the spine over the configuration pins of slices c and c+4. It
registers the bus and the sequencer's ``ctl_*`` controls again for the two slices of its column, and on
the way back it registers their done, read valid, read data and status bits. ``u_cfg_station`` now
drives the four column stations and merges their four read words. Done and read valid stay one bit per
slice, so the sequencer still waits for each slice it addressed. Configuration takes one cycle more each
way. The sequencer waits for done and counts read beats by read valid, and the bridge only talks to the
sequencer's registers, so neither depends on the added cycles. The top's bench passes all 16 runs and
the four-state check passes on RTL with both versions of the return below.

Every layout here was built by ``make route-top THREADS=4`` on a slice built from the same sources as
the one of ``2cb9802``. The reference is ``9098fc5`` built the same way, which gives exactly the figures
recorded for ``2cb9802``.

First layout: merge ahead of the column station
-----------------------------------------------

The first layout (``77d4314``, with the column fences 80 rows tall) brought every configuration port
group's top side well inside its share, except ``cfg_rdata_valid``, which got worse. The column
station's merge shared one data pin per bit with the hold buffers of the short hop from the slice pins,
so the read valid's fanout to the 32 merge gates also took those buffers::

     578.4 ^ u_slice_6/u_cfg.cfg_rdata_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     834.3 v load_slew60826/Y (BUFx2_ASAP7_75t_R)
     899.2 v _087809_/Y (AO32x1_ASAP7_75t_R)
     931.8 v hold89859/Y (BUFx2_ASAP7_75t_R)
      ...
    1101.3 v gen_column[2].u_cfg_column.rev_data_out[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -17.1   slack (VIOLATED)

Since ``89d86e8`` the column station registers both slices' read words as they arrive and the merge
under the registered read valids follows it, on the longer hop to ``u_cfg_station``. That hop and the
hop from ``u_cfg_station`` to the column stations have their own budgets in ``doc/bus_plan.rst``
(``column_merge`` and ``column_fanout``).

The same layout missed setup inside the crossbar by 106.5 ps (``u_xbar.read_pointer`` and
``u_xbar.final_match`` to ``u_xbar.chan_data``), where the reference meets it.

Clock trunk
-----------

The next two layouts (``89d86e8`` with 80-row fences, then the 40-row fences of ``c6d1b70``) stopped
in the clock tree stage. The top's registers came to 453.9 and 456.5 ps, and one delay stage at the
trunk's root took the slice pins from more than 4 ps early to 4.5 and 4.6 ps late, beyond the trunk's
4 ps tolerance::

    clock trunk: 9 buffers, 1 delay stages; slice pins at 274.8 to 275.8 ps, mean 275.4 ps against 270.8 ps (SS)
    Error: cts.tcl, 32 clock trunk: slice pins' mean 275.4 ps is 4.6 ps from its target, beyond the 4.0 ps tolerance

In ``c1db52f`` the last delay stage may also take the trunk's own buffer size, and the leg repeaters
then take the clock buffer size that brings the pins nearest the target. The layout of ``c1db52f``
passes with the pins 2.2 ps late (``clkbuf_trunk_leg_1`` as ``BUFx12f_ASAP7_75t_SL``).

Results
-------

===================================  ======================  ======================  =========================
Figure (SS unless noted)             ``9098fc5``             ``77d4314``             ``c1db52f``
===================================  ======================  ======================  =========================
Top side, ``cfg_rdata``              -58.9                   +63.2                   not run
Top side, ``cfg_rdata_valid``        -53.8                   -77.5                   not run
Top side, ``cfg_done``               -0.9                    +158.0                  not run
Top side, ``cfg_wdata``              -35.3                   +137.8                  not run
Top side, ``cfg_all``                +0.8                    +185.6                  not run
Top side, ``cfg_slot``               +12.4                   +136.5                  not run
Top side, ``ctl_interleave``         -12.6                   +136.9                  not run
Top side, ``stat_clearing``          +1.2                    +152.0                  not run
Flat setup WNS                       +6.0                    -106.5 (crossbar)       not run
Flat hold WNS (FF)                   +9.3                    +4.2                    not run
Top, placed WNS                      -3.5                    -84.8                   -47.7
Top, after clock tree                +8.9                    -75.8                   -41.5
Top, after global route              -41.5                   -203.8                  -199.6
Top, routed setup and hold           +8.3, +9.4              -106.5, +5.0            not reached (see below)
Sign-off slack, setup and hold       not run here            -111.1, +4.7            not run
===================================  ======================  ======================  =========================

The top side of a port is the top's margin against the slice's share at the worst of the eight slices,
from ``build/flat/SS.rpt``. In the layout of ``77d4314`` the top's side also misses the hold share of
``cfg_slot`` by 0.6 ps at FF (the short hop from column 2 to slice 6), with positive flat hold slack.

What failed and what was not run
--------------------------------

- The crossbar's output paths lose timing in every layout with column stations: placed WNS -84.8 and
  -47.7 ps against -3.5, and -199.6 ps after global route against -41.5. In the routed repair of
  ``c1db52f`` the clock of the top reached 173.8 ps of skew against 99.1 in the reference, and the
  repair started from -165.0 ps. Why four stations in the middle of the spine move
  the crossbar's clock tree and placement this far has not been found. The worst path after global route launches 70 ps
  later than it captures.
- The layout of ``c1db52f`` did not finish. Its routed repair stage repeated detailed routing around
  four to sixty violations for over an hour (against two minutes in the reference), and it was stopped
  before it wrote a database. Its flat timing, routed bus plan check and slack run were
  therefore not run. The placed bus plan check passes on it (``make check-bus-plan``): every column
  station lies in its fence and the spine band, the column stations stand 54.0 to 190.5 um from
  ``u_cfg_station`` and 30.2 to 40.0 um from their slices' pins.
- The routed bus plan check (the settings of ``make check-bus-plan-final``) was run on the layout of
  ``77d4314`` and fails with 15 misses that ``signoff/pending`` does not list: seven under
  ``bus_flight_column_fanout_SS`` (up to 497.3 ps from the sequencer's ``ctl_*`` to column 3, and
  488.6 ps from the configuration station, against 208.2), two under ``bus_flight_column_merge_SS``
  (466.8 ps from column 3 into the configuration station, against 218.2) and six under
  ``bus_flight_unit_logic_SS`` (X0 into the crossbar, up to 565.5 ps against 526.7). The hops between
  the column stations and their slices stay within the pending ``station`` misses.
- The slack sign-off (``signoff run signoff/rtu_top.toml -j 4 --only slack``) on the layout of
  ``77d4314`` gives setup -111.1 ps at SS (656 of 93,750 endpoints, -31.59 ns in all, worst
  ``u_xbar.read_pointer[299]`` to ``u_xbar.chan_data[220]``) and hold +4.7 ps. It reads OPEN only
  because the pending row for the reference's 0.2 ps setup miss names the same check.
- The mutants of the top on the RTL of ``c1db52f`` catch 27 of 30 and 19 of 20 control mutants, as
  before (``signoff run signoff/rtu_top.toml -j 4 --only design,bench,mutants``).
