Hand-off read-back 1
====================

The sign-off SDCs count every port budget from the layout's mean register
clock arrival through the sign-off helper (``at_mean_arrival``), which chip
integration does not have. ``make handoff`` now writes a standalone SDC for
each level and mode (flow/handoff/write_sdc.tcl). A timing session on the
level's final database and SPEF reads the sign-off SDC, notes each budget with
its SDC line and the reference register that the helper chose, and the
generator puts the evaluated budget and that register's early and late clock
arrival back as numbers, for the slow and the fast corner. Every other line,
case analysis and exceptions with their reasons included, is kept as written.
The file selects its corner from the Tcl variable ``corner``.

Each level, mode and corner is then timed once with each SDC on the same
database and SPEF, and the worst slack at every endpoint, over all paths and
over the paths from the inputs, must agree within 0.5 ps. The top's hand-off
netlist and SPEF, with the partition's hand-off Liberty and the standalone SDC,
are read again in a fresh sta session per mode and corner and held to the
endpoint slacks of sign-off run brc_top_signoff_4, whose report hashes the same
brc_top database.

We ran the hand-off targets with ``make -j4 handoff-sdc handoff-gds
handoff-check`` on the eco databases of brc_way_signoff_4 and
brc_top_signoff_4, with the view folders pointed at a scratch copy and without
``way-views`` and ``top-views``. At 363271e the brc_way
eco stage lacks the 5_5_eco_hold.rpt that its rule now lists, and the stamps
of brc_top synthesis, floorplan, clock tree, routing and eco no longer match
their inputs, so ``make handoff`` would rebuild those stages first.
The whole check took 3 min 40 s at four sessions.

Clock gate arcs in shift
------------------------

The first run matched in func and failed the read-back in shift::

  brc_top shift slow (sign-off run / read-back): setup WNS 4281.02/4281.02 TNS 0.00/0.00, hold WNS 12.40/24.12 TNS 0.00/0.00 ps, 13715 slacks, largest difference 168.8928 ps: MISMATCH
    endpoint max g_lockup[0].g_chain[3].u_lockup/u_cell/D is missing from .../readback/shift_slow.figures

The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their CLK to
GCLK fall arc. With scan_en held at 1, OpenSTA reports that arc disabled
(``u_delay/g_stage[0].u_icg/u_cell CLK GCLK constant SE=1``) and every gated
register loses its clock, so shift timed a fraction of the endpoints and the
helper took its mean over the ungated registers only. Sign-off timing reads
the sequential libraries without that one condition. The hand-off sessions now
do the same: flow/handoff.mk writes the SS and FF sequential libraries without
it and checks that exactly one line per clock gate cell went.

==============================================  ========================  ========================
shift mode                                      kit libraries             condition removed
==============================================  ========================  ========================
brc_way reference at SS (register, mean)        rsp_mask[27], 305.79 ps   c5_key[106], 302.05 ps
brc_way compared slacks                         748                       17,980
brc_top compared slacks                         14,309                    34,411
brc_top hold at FF                              +12.10 ps                 -11.48 ps, TNS -43.87 ps
read-back against brc_top_signoff_4             mismatch, 168.9 ps        match, 0.0014 ps
==============================================  ========================  ========================

With the condition removed, all twelve reference registers and their mid
arrivals equal the ``reference`` lines of the two sign-off runs (for example
``u_miss/u_queue/entry_key[244]$_DFFE_PP_/CLK`` at 629.357 ps, SS).

Results
-------

=======  =====  ======  ====================  ====================  ===============  ===================
level    mode   corner  setup WNS (ps)        hold WNS (ps)         largest diff.    read-back against
                        sign-off / hand-off   sign-off / hand-off   (ps)             sign-off run (ps)
=======  =====  ======  ====================  ====================  ===============  ===================
brc_way  func   slow    11.28 / 11.28         22.57 / 22.57         0.0002
brc_way  func   fast    187.40 / 187.40       3.70 / 3.70           0.0001
brc_way  shift  slow    3220.31 / 3220.31     22.57 / 22.57         0.0009
brc_way  shift  fast    3537.52 / 3537.52     3.70 / 3.70           0.0001
brc_top  func   slow    27.57 / 27.57         12.40 / 12.40         0.0009           0.0013
brc_top  func   fast    248.30 / 248.30       -0.79 / -0.79         0.0009           0.0011
brc_top  shift  slow    4281.02 / 4281.02     12.40 / 12.40         0.0009           0.0014
brc_top  shift  fast    4510.09 / 4510.09     -11.48 / -11.48       0.0009           0.0014
=======  =====  ======  ====================  ====================  ===============  ===================

Setup TNS is 0 everywhere. Hold TNS is -0.79 ps (func, fast) and -43.87 ps
(shift, fast) at the top with either SDC and in the read-back, the open hold
items of brc_top_signoff_4. The remaining differences are rounding: the
references are written to 0.1 fs and the sign-off run's slacks to 1 fs.

To see the check fail, we raised the lookup input budget of the top's func
SDC from 380 to 381 ps. WNS and TNS stayed as they were, but the endpoint
comparison caught it::

  brc_top func slow (sign-off SDC / hand-off SDC): setup WNS 27.57/27.57 TNS 0.00/0.00, hold WNS 12.40/12.40 TNS 0.00/0.00 ps, 20679 slacks, largest difference 1.0001 ps: MISMATCH
  brc_top func slow (sign-off run / read-back): ... largest difference 1.0006 ps: MISMATCH
    endpoint max u_ingress/u_icg_data/u_cell/ENA: 30.9649 against 31.9650 ps

Removing the edited file let make write it again, and the check passed.

Views read back
---------------

Each view was read once (flow/handoff/readback_*)::

  LEF brc_way.lef: brc_way 170.532 x 128.520 um, 477 pins (475 signal, 2 supply), 10 obstruction shapes
  LEF brc_top.lef: brc_top 720.000 x 360.000 um, 777 pins (775 signal, 2 supply), 13 obstruction shapes
  Liberty brc_way_slow.lib: library brc_way_slow, cell brc_way, 477 pins, 869 timing arc sets
  Liberty brc_top_slow.lib: library brc_top_slow, cell brc_top, 777 pins, 1356 timing arc sets
  Verilog brc_way.v: brc_way linked, 475 ports, 27602 nets, 26661 cell instances (6 fakeram_256x128)
  Verilog brc_top.v: brc_top linked, 775 ports, 44337 nets, 43789 cell instances (8 brc_way)
  GDS brc_way.gds: top brc_way, 170.532 x 128.520 um, 103 cells, 406959 placements in the top cell, 477 labels
  GDS brc_way.gds: 6 placements of fakeram_256x128, a reference with no layout of its own
  GDS brc_top.gds: top brc_top, 720.000 x 360.000 um, 143 cells, 1039449 placements in the top cell, 777 labels
  GDS brc_top.gds: 48 placements of fakeram_256x128, a reference with no layout of its own

The typical and fast Liberty files give the same counts as the slow ones. The
kit has no SRAM layout, so each SRAM stands in both GDS files as a placed
reference to an empty cell. The partition's GDS is the eco variant's
6_final.gds, which brc_way_signoff_4 and brc_top_signoff_4 hashed, and the
top's hand-off GDS is byte for byte its own 6_final.gds. The Liberty views
list VDD and VSS as ordinary pins, which is why they count 477 and 777 pins
against the netlists' 475 and 775 ports.

Not checked
-----------

- ``make handoff`` itself, and any write into build/brc_way/handoff or
  build/brc_top/handoff, because the stage stamps above would rebuild the
  databases first.
- The typical corner. The standalone SDC carries slow and fast references
  only, as the hand-off SPEF does.
- Pulse width, slew, capacitance and fanout, which the comparison leaves out,
  and any timer other than OpenSTA.
- The partition's hand-off SDC at the top, where the partition is timed by its
  Liberty view, and the brc_way cell inside the top's GDS against the
  partition's own GDS.
