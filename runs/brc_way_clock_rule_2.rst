Clock trunk layer rule on the partition, run 2
==============================================

Run 2 reroutes the partition from its clock tree database (``make way-route
NUM_CORES=4``, then ``way-final`` and ``way-eco``) with the trunk nets given
a global route of their own. The synthesis, floorplan, placement and clock
tree stages were kept by their stamps. The rule count falls from 421 to 382,
and every long run below M5 is gone. The short links and pin access jogs
below M5 remain, so the rule is not met.

Cause of the M4 runs
--------------------

The database holds the clock range M5-M6, and the four nets are non-leaf
clock nets for the global router, so the range applies to them. FastRoute's
layer assignment, however, moves a tree edge below a net's range when no
layer in the range has a free track on that edge, and then lowers the net's
minimum layer for the rest of the net. The 2D route that comes before it
counts the capacity of M2 to M6 together, so it does not avoid edges where
M5 and M6 are full. The M6 power straps fill gcell rows 31, 50 and 69 over
the whole logic region (GRT usage 8 of 8), and three of the four nets have a
horizontal edge in one of them:

=================================  ==============================  ==============
net                                edge in a full M6 row            low wire, um
=================================  ==============================  ==============
``clknet_3_0__leaf_c5_data_clk``   row 69, x 31.9 to 47.3 um       34.4
``delaynet_11_clk``                row 31, x 110.6 to 128.3 um     19.0
``clknet_3_5_0_clk_regs``          row 50, x 141.9 to 144.8 um     11.9
``clknet_1_0__leaf_key_clk``       none found                      38.0
=================================  ==============================  ==============

For the fourth net the edge that triggered the move was not identified; it
may have been an edge that was full only at the time of its assignment.

Fix
---

``flow/brc_way/route_trunks.tcl``, sourced at the end of the global route
hook, traces the trunk nets as the rule's counter does, makes every other
net special for the session and routes the trunks alone with the signal
range set to the clock range. The layers below M5 then carry no capacity,
so the 2D route keeps off the strap rows and the assignment has nothing to
fall back to. The signal range is set back and the other nets' guides are
left as they were. The step fails if a trunk guide below M5 is longer than
one routing cell. It takes 6 s. The flow's lines::

    [INFO FLW-0947] global route: func setup at slow wns 12.5 tns 0.0 ps, hold wns at fast 13.4, at slow 33.9 ps
    [INFO FLW-0927] clock trunks: 136 trunk nets routed globally on M5-M6 alone
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

The segments are sorted by where they lie: a link touches the access
stubs of two pins of its net, a jog lies within one routing cell (0.57 um)
of a pin, and a run lies farther out. This sorting differs from that of
the first record on the rule (27, 78 and 316), so both databases are
sorted here by the same script.

=========================================  ==============  ==============
figure                                     route run 5     run 2
=========================================  ==============  ==============
clock trunk rule count                     421             382
links between two pins                     44              43
pin access jogs                            354             330
runs                                       23              9
longest segment below M5, um               13.1            2.1
low wire of the four nets above, um        103.3           8.7
router violations                          0               0
antenna violations                         0               0
func setup WNS / TNS at SS, base           -20.5 / -98.4   -19.8 / -89.7
func setup WNS at SS, eco                  +11.3           +10.2
func hold WNS at FF (base and eco)         +3.8            +4.8
shift hold WNS at FF                       +14.7           +14.9
register skew at SS                        59.5            57.8
SRAM clock advance at FF                   28.5 to 35.2    31.0 to 34.4
detailed route time, threads               1,706 s, 8      3,476 s, 4
=========================================  ==============  ==============

Slack figures are the flow's sign-off timing script on the extracted
database (``6_signoff_func.rpt``, ``6_signoff_shift.rpt``). The ECO swapped
15 cells to another Vt flavour (21 in run 1). The nine runs left are short
pieces (0.12 um median) just outside the routing cell of a pin. The route
stage took 3,732 s with 4 threads, of which detailed routing took 3,476 s.

Not fixed
---------

The links and jogs are made by the detailed router, which limits no single
net's layers and leaves a pin on M2 to M4 towards the next M5 track or the
next close pin. We tried the remedy that run 1 proposed on a scratch copy
of the global route database: trunks alone, with M1 to M4 blocked except for
a window of the access stub around each pin, cut apart halfway where two
windows of one net overlap (26 pairs, most of them cells in neighbouring
rows). It did not reach the flow:

===================================================  ================================
trial                                                outcome
===================================================  ================================
blockages over the whole die, other nets special     139, 61, 39 markers after three
                                                     passes of 7 to 10 min, 20 GB
blockages two routing cells around each window,      173 then 82 markers, 13 min,
other nets special                                   then a crash while the router
                                                     wrote access points
                                                     (``dbITerm::setAccessPoint``)
the same with the other nets removed (scratch copy)  173 then 82 markers, 13 min, no
                                                     crash, rule count 71 on the
                                                     trunk wires alone
===================================================  ================================

Of the 82 markers, 75 are spacing or shorts to the blockages themselves,
which would go with them, 4 are spacing or a short to VDD and 3 are
between nets. Of the 71 counted segments, 29 are links, 37 jogs and 5
runs. A segment kept inside its window is not counted, so these break the
windows, and we did not check how many sit at the markers. The trunk route
needs more passes to converge, and the crash comes with the special nets. A trunk pass costs about as
much per pass as the whole design, because the router works over every tile,
and the special nets' guides must be taken off first (DRT-0218 otherwise).
Holding the trunks as special wires while the signals route was written but
never reached, so it is untested.

Not checked
-----------

- The whole sign-off run of the run 2 database.
- Setup after the ECO is 1.1 ps below run 1's, although the base database
  is 0.7 ps better. The ECO stops at the first state that passes, so its
  last slack varies by a few ps between runs.
- The top was not rerouted. Its count of 1,263 has not been sorted into
  these classes.

Withdrawn
---------

The trunk route left the flow again after release run 1
(runs/brc_release_1.rst). With it the partition signed off at 382 segments,
but the top built on its views stopped in global route with 35 overflowing
edges, where clean run 1 on the old views had none. Until the top's global
route is shown to be robust to the partition's views, the flow is that of
release 1.0. The step's script is in commit 5d4e225.
