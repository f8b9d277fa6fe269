Trial synthesis and the way count
=================================

We synthesised both levels at full size with `NUM_WAYS` = 8 (48 SRAMs) and
counted cells, to set the way count that comes nearest 187,000 placed cells.

========================  ============  ============  ======================
level                     synthesis     placed        routed
========================  ============  ============  ======================
brc_way (one partition)   22,474        22,335        26,640 (brc_way_route_1)
brc_top (partitions out)  27,237        32,995        not routed
========================  ============  ============  ======================

The way's figures come from run brc_way_place_1 and brc_way_route_1, the top's
from its fourth placement. The top is larger than the plan's 19,000 because the
miss path alone (queue, resolver with sixteen held tags, installer) maps to
about 12,300 cells.

========  ==================  ==================  ===================
ways      from synthesis      from placement      from routed way
========  ==================  ==================  ===================
8         207,000             212,000             249,000 (estimate)
6         161,000 (estimate)  165,000 (estimate)  194,000 (estimate)
========  ==================  ==================  ===================

The six-way rows scale the way's count and keep the top's, which drops a little
with two fewer collect and merge lanes.

Decision
--------

We keep eight ways (`NUM_WAYS` = 8, 48 SRAMs, 4,096 entries).

- The count that the target names is placed cells. At placement eight ways give
  212,000 (13% over 187,000) and six ways about 165,000 (12% under). The two
  stand 3,000 cells apart in their distance from the target, which is less than
  the uncertainty of the six-way estimate, whose top was never synthesised.
- At the first synthesis eight ways come nearer (207,000, 11% over, against
  161,000, 14% under).
- The requirement's headline figure of 48 SRAMs, and its 4,096-entry table,
  hold only with eight ways, and the plan's instance names run from `u_way0` to
  `u_way7`.

An earlier version of this record judged the count on the routed column and
took six ways. The routed count includes the clock tree, repair buffers and
hold buffers of a finished layout, which the target's placed count does not, so
that column no longer decides. The design therefore keeps the partition of
170.5 x 128.5 um and the die of 720 x 360 um. Cell count is still watched: the
top's miss path (12,300 cells against the plan's 19,000 for the whole top) is
the first place to save area if the count has to come down.
